--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -50,11 +50,14 @@
   // ADDRESS PHASE
   logic       address_phase;
   logic       word_size;
+  logic       listed;                            // the word address is in the register map
   logic [9:0] address;
   logic       write_phase;                       // data phase of an accepted register write
 
   assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
   assign word_size = (ahb_hsize == 3'd2);
+  // The map holds words 0 to 6 and the SKIPPED registers, words 8 to 15.
+  assign listed = (ahb_haddr[11:2] <= STATUS_ADDRESS) | (ahb_haddr[11:5] == 7'd1);
 
   always_ff @(posedge hclk) begin
     if (!hresetn)
@@ -91,7 +94,7 @@
           state <= ERROR_SECOND;
         end
         default: begin
-          if (address_phase && !word_size)
+          if (address_phase && !(word_size && listed))
             state <= ERROR_FIRST;
           else if (address_phase && ahb_hwrite && ahb_haddr[11:2] == COMMAND_ADDRESS)
             state <= COMMAND_CHECK;
