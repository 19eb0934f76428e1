--- a/rtl/wenc_control.sv
+++ b/rtl/wenc_control.sv
@@ -78,6 +78,10 @@
     RESPOND
   } state_t;
 
+  // Keep the state register binary. Synthesis and the sign-off tool's reading of the RTL each
+  // recode an extracted FSM, and where their one-hot orders differ the register-by-register
+  // comparison of the netlist with the RTL cannot pair the state bits.
+  (* fsm_encoding = "none" *)
   state_t state;
 
   logic         enable;
--- a/rtl/wenc_input_coder.sv
+++ b/rtl/wenc_input_coder.sv
@@ -86,7 +86,9 @@
   logic [3:0]             header_check;
 
   // choose the next chunk
-  assign start = beat_valid & ~in_codeword & ~discard & enable;
+  // ENABLE is applied where s_axis takes a first beat (s_axis_tready below). A first beat that has
+  // been taken starts its codeword even if ENABLE has fallen while it waited in the input register.
+  assign start = beat_valid & ~in_codeword & ~discard;
   assign room = fill <= ROOM_LIMIT;
   assign chunk_from_beat = in_codeword & ~header_pending & ~zero_fill & beat_valid;
   assign insert = room & (header_pending | chunk_from_beat | (in_codeword & zero_fill));
@@ -237,7 +239,7 @@
     end
   end
 
-  // wake for a codeword, a usable beat or an event to clear
-  assign wake = busy | (beat_valid & (discard | enable)) | event_short | event_long | event_set_start;
+  // wake for a codeword, a beat taken or an event to clear
+  assign wake = busy | beat_valid | event_short | event_long | event_set_start;
 
 endmodule
