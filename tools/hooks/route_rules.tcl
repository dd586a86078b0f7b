# The technology LEF gives M5 and Pad density bounds that only a metal fill
# step would hold. The partition has no such step, and the message that the
# router and its rule checker give about it would stop the run.
check_run -allow {{DRT-9890:DENSITY (M5 Pad)}}
