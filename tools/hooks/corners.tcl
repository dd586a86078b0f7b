# A view that serves both corners is read once for each, which the router
# reports as a library read twice.
# The FF libraries give XNOR2 and XOR2 an unconditional arc beside the
# conditional ones that the SS libraries share. The router passes it by in
# the FF corner and times those cells by the conditional arcs.
# The run record's own checks time without naming a corner, and the message
# that they then take the first corner would stop the run. The stage scripts
# name the corner in every timing command.
check_run -allow {{STA-1140:was read before} {STA-1122:the linked cell has no such group} STA-1556}
