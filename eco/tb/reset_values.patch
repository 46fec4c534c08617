--- a/tb/reset_values.sv
+++ b/tb/reset_values.sv
@@ -7,7 +7,7 @@
   input logic [3:0] resets,
   input logic [3:0] domain_0,
   input logic [40:0] domain_1,
-  input logic [883:0] domain_2,
+  input logic [978:0] domain_2,
   input logic [34:0] domain_3,
   input logic [2:0] domain_4
 );
@@ -62,7 +62,7 @@
     end
   end
 
-  // DOMAIN 2: 153 registers on clk, reset while rst_q_n low
+  // DOMAIN 2: 171 registers on clk, reset while rst_q_n low
   localparam logic [15:0] RESET_2 = 16'b0011001100110011;
   bit reset_2 = 1'b0;
   longint checks_2 = 0;
@@ -71,163 +71,199 @@
     reset_2 <= $isunknown(resets) ? 1'b0 : RESET_2[resets];
     if (reset_2 && !$isunknown(resets) && !RESET_2[resets]) begin
       checks_2++;
-      $display("RESET VALUES checked: domain_2 (153 registers on clk) at %0t", $time);
-      if (domain_2[883:882] !== 2'b00)
-        $error("RESET VALUE g_group[0].u_group.index: %b after the reset, 2'b00 expected", domain_2[883:882]);
-      if (domain_2[881] !== 1'b0)
-        $error("RESET VALUE g_group[0].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[881]);
-      if (domain_2[880] !== 1'b0)
-        $error("RESET VALUE g_group[0].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[880]);
-      if (domain_2[879] !== 1'b0)
-        $error("RESET VALUE g_group[0].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[879]);
-      if (domain_2[878] !== 1'b0)
-        $error("RESET VALUE g_group[0].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[878]);
-      if (domain_2[877] !== 1'b0)
-        $error("RESET VALUE g_group[0].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[877]);
-      if (domain_2[876] !== 1'b0)
-        $error("RESET VALUE g_group[0].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[876]);
-      if (domain_2[875] !== 1'b0)
-        $error("RESET VALUE g_group[0].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[875]);
-      if (domain_2[874:873] !== 2'b00)
-        $error("RESET VALUE g_group[1].u_group.index: %b after the reset, 2'b00 expected", domain_2[874:873]);
-      if (domain_2[872] !== 1'b0)
-        $error("RESET VALUE g_group[1].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[872]);
-      if (domain_2[871] !== 1'b0)
-        $error("RESET VALUE g_group[1].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[871]);
-      if (domain_2[870] !== 1'b0)
-        $error("RESET VALUE g_group[1].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[870]);
-      if (domain_2[869] !== 1'b0)
-        $error("RESET VALUE g_group[1].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[869]);
-      if (domain_2[868] !== 1'b0)
-        $error("RESET VALUE g_group[1].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[868]);
-      if (domain_2[867] !== 1'b0)
-        $error("RESET VALUE g_group[1].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[867]);
-      if (domain_2[866] !== 1'b0)
-        $error("RESET VALUE g_group[1].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[866]);
-      if (domain_2[865:864] !== 2'b00)
-        $error("RESET VALUE g_group[2].u_group.index: %b after the reset, 2'b00 expected", domain_2[865:864]);
-      if (domain_2[863] !== 1'b0)
-        $error("RESET VALUE g_group[2].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[863]);
-      if (domain_2[862] !== 1'b0)
-        $error("RESET VALUE g_group[2].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[862]);
-      if (domain_2[861] !== 1'b0)
-        $error("RESET VALUE g_group[2].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[861]);
-      if (domain_2[860] !== 1'b0)
-        $error("RESET VALUE g_group[2].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[860]);
-      if (domain_2[859] !== 1'b0)
-        $error("RESET VALUE g_group[2].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[859]);
-      if (domain_2[858] !== 1'b0)
-        $error("RESET VALUE g_group[2].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[858]);
-      if (domain_2[857] !== 1'b0)
-        $error("RESET VALUE g_group[2].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[857]);
-      if (domain_2[856:855] !== 2'b00)
-        $error("RESET VALUE g_group[3].u_group.index: %b after the reset, 2'b00 expected", domain_2[856:855]);
-      if (domain_2[854] !== 1'b0)
-        $error("RESET VALUE g_group[3].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[854]);
-      if (domain_2[853] !== 1'b0)
-        $error("RESET VALUE g_group[3].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[853]);
-      if (domain_2[852] !== 1'b0)
-        $error("RESET VALUE g_group[3].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[852]);
-      if (domain_2[851] !== 1'b0)
-        $error("RESET VALUE g_group[3].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[851]);
-      if (domain_2[850] !== 1'b0)
-        $error("RESET VALUE g_group[3].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[850]);
-      if (domain_2[849] !== 1'b0)
-        $error("RESET VALUE g_group[3].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[849]);
-      if (domain_2[848] !== 1'b0)
-        $error("RESET VALUE g_group[3].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[848]);
-      if (domain_2[847:846] !== 2'b00)
-        $error("RESET VALUE g_group[4].u_group.index: %b after the reset, 2'b00 expected", domain_2[847:846]);
-      if (domain_2[845] !== 1'b0)
-        $error("RESET VALUE g_group[4].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[845]);
-      if (domain_2[844] !== 1'b0)
-        $error("RESET VALUE g_group[4].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[844]);
-      if (domain_2[843] !== 1'b0)
-        $error("RESET VALUE g_group[4].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[843]);
-      if (domain_2[842] !== 1'b0)
-        $error("RESET VALUE g_group[4].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[842]);
-      if (domain_2[841] !== 1'b0)
-        $error("RESET VALUE g_group[4].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[841]);
-      if (domain_2[840] !== 1'b0)
-        $error("RESET VALUE g_group[4].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[840]);
-      if (domain_2[839] !== 1'b0)
-        $error("RESET VALUE g_group[4].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[839]);
-      if (domain_2[838:837] !== 2'b00)
-        $error("RESET VALUE g_group[5].u_group.index: %b after the reset, 2'b00 expected", domain_2[838:837]);
-      if (domain_2[836] !== 1'b0)
-        $error("RESET VALUE g_group[5].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[836]);
-      if (domain_2[835] !== 1'b0)
-        $error("RESET VALUE g_group[5].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[835]);
-      if (domain_2[834] !== 1'b0)
-        $error("RESET VALUE g_group[5].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[834]);
-      if (domain_2[833] !== 1'b0)
-        $error("RESET VALUE g_group[5].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[833]);
-      if (domain_2[832] !== 1'b0)
-        $error("RESET VALUE g_group[5].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[832]);
-      if (domain_2[831] !== 1'b0)
-        $error("RESET VALUE g_group[5].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[831]);
-      if (domain_2[830] !== 1'b0)
-        $error("RESET VALUE g_group[5].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[830]);
-      if (domain_2[829:828] !== 2'b00)
-        $error("RESET VALUE g_group[6].u_group.index: %b after the reset, 2'b00 expected", domain_2[829:828]);
-      if (domain_2[827] !== 1'b0)
-        $error("RESET VALUE g_group[6].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[827]);
-      if (domain_2[826] !== 1'b0)
-        $error("RESET VALUE g_group[6].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[826]);
-      if (domain_2[825] !== 1'b0)
-        $error("RESET VALUE g_group[6].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[825]);
-      if (domain_2[824] !== 1'b0)
-        $error("RESET VALUE g_group[6].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[824]);
-      if (domain_2[823] !== 1'b0)
-        $error("RESET VALUE g_group[6].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[823]);
-      if (domain_2[822] !== 1'b0)
-        $error("RESET VALUE g_group[6].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[822]);
-      if (domain_2[821] !== 1'b0)
-        $error("RESET VALUE g_group[6].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[821]);
-      if (domain_2[820:819] !== 2'b00)
-        $error("RESET VALUE g_group[7].u_group.index: %b after the reset, 2'b00 expected", domain_2[820:819]);
-      if (domain_2[818] !== 1'b0)
-        $error("RESET VALUE g_group[7].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[818]);
-      if (domain_2[817] !== 1'b0)
-        $error("RESET VALUE g_group[7].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[817]);
-      if (domain_2[816] !== 1'b0)
-        $error("RESET VALUE g_group[7].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[816]);
-      if (domain_2[815] !== 1'b0)
-        $error("RESET VALUE g_group[7].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[815]);
-      if (domain_2[814] !== 1'b0)
-        $error("RESET VALUE g_group[7].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[814]);
-      if (domain_2[813] !== 1'b0)
-        $error("RESET VALUE g_group[7].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[813]);
-      if (domain_2[812] !== 1'b0)
-        $error("RESET VALUE g_group[7].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[812]);
-      if (domain_2[811] !== 1'b0)
-        $error("RESET VALUE g_task[0].u_reducer.out_valid: %b after the reset, 1'b0 expected", domain_2[811]);
-      if (domain_2[810] !== 1'b0)
-        $error("RESET VALUE g_task[0].u_reducer.valid_1: %b after the reset, 1'b0 expected", domain_2[810]);
-      if (domain_2[809] !== 1'b0)
-        $error("RESET VALUE g_task[1].u_reducer.out_valid: %b after the reset, 1'b0 expected", domain_2[809]);
-      if (domain_2[808] !== 1'b0)
-        $error("RESET VALUE g_task[1].u_reducer.valid_1: %b after the reset, 1'b0 expected", domain_2[808]);
-      if (domain_2[807] !== 1'b0)
-        $error("RESET VALUE g_task[2].u_reducer.out_valid: %b after the reset, 1'b0 expected", domain_2[807]);
-      if (domain_2[806] !== 1'b0)
-        $error("RESET VALUE g_task[2].u_reducer.valid_1: %b after the reset, 1'b0 expected", domain_2[806]);
-      if (domain_2[805] !== 1'b0)
-        $error("RESET VALUE g_task[3].u_reducer.out_valid: %b after the reset, 1'b0 expected", domain_2[805]);
-      if (domain_2[804] !== 1'b0)
-        $error("RESET VALUE g_task[3].u_reducer.valid_1: %b after the reset, 1'b0 expected", domain_2[804]);
-      if (domain_2[803] !== 1'b0)
-        $error("RESET VALUE gates_ready: %b after the reset, 1'b0 expected", domain_2[803]);
-      if (domain_2[802:771] !== 32'b00000000000000000000000000000000)
-        $error("RESET VALUE u_control.config_errors: %b after the reset, 32'b00000000000000000000000000000000 expected", domain_2[802:771]);
-      if (domain_2[770:643] !== 128'b00000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000)
-        $error("RESET VALUE u_control.expert_scale: %b after the reset, 128'b00000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000 expected", domain_2[770:643]);
-      if (domain_2[642:603] !== 40'b0000000000000000000000000000000000000000)
-        $error("RESET VALUE u_control.expert_shift: %b after the reset, 40'b0000000000000000000000000000000000000000 expected", domain_2[642:603]);
-      if (domain_2[602:571] !== 32'b00000000000000000000000000000000)
-        $error("RESET VALUE u_control.framing_errors: %b after the reset, 32'b00000000000000000000000000000000 expected", domain_2[602:571]);
-      if (domain_2[570] !== 1'b1)
-        $error("RESET VALUE u_control.hold: %b after the reset, 1'b1 expected", domain_2[570]);
+      $display("RESET VALUES checked: domain_2 (171 registers on clk) at %0t", $time);
+      if (domain_2[978:977] !== 2'b00)
+        $error("RESET VALUE g_group[0].u_group.index: %b after the reset, 2'b00 expected", domain_2[978:977]);
+      if (domain_2[976] !== 1'b0)
+        $error("RESET VALUE g_group[0].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[976]);
+      if (domain_2[975] !== 1'b0)
+        $error("RESET VALUE g_group[0].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[975]);
+      if (domain_2[974] !== 1'b0)
+        $error("RESET VALUE g_group[0].u_group.u_requantizer.out_clip: %b after the reset, 1'b0 expected", domain_2[974]);
+      if (domain_2[973] !== 1'b0)
+        $error("RESET VALUE g_group[0].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[973]);
+      if (domain_2[972] !== 1'b0)
+        $error("RESET VALUE g_group[0].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[972]);
+      if (domain_2[971] !== 1'b0)
+        $error("RESET VALUE g_group[0].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[971]);
+      if (domain_2[970] !== 1'b0)
+        $error("RESET VALUE g_group[0].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[970]);
+      if (domain_2[969] !== 1'b0)
+        $error("RESET VALUE g_group[0].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[969]);
+      if (domain_2[968:967] !== 2'b00)
+        $error("RESET VALUE g_group[1].u_group.index: %b after the reset, 2'b00 expected", domain_2[968:967]);
+      if (domain_2[966] !== 1'b0)
+        $error("RESET VALUE g_group[1].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[966]);
+      if (domain_2[965] !== 1'b0)
+        $error("RESET VALUE g_group[1].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[965]);
+      if (domain_2[964] !== 1'b0)
+        $error("RESET VALUE g_group[1].u_group.u_requantizer.out_clip: %b after the reset, 1'b0 expected", domain_2[964]);
+      if (domain_2[963] !== 1'b0)
+        $error("RESET VALUE g_group[1].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[963]);
+      if (domain_2[962] !== 1'b0)
+        $error("RESET VALUE g_group[1].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[962]);
+      if (domain_2[961] !== 1'b0)
+        $error("RESET VALUE g_group[1].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[961]);
+      if (domain_2[960] !== 1'b0)
+        $error("RESET VALUE g_group[1].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[960]);
+      if (domain_2[959] !== 1'b0)
+        $error("RESET VALUE g_group[1].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[959]);
+      if (domain_2[958:957] !== 2'b00)
+        $error("RESET VALUE g_group[2].u_group.index: %b after the reset, 2'b00 expected", domain_2[958:957]);
+      if (domain_2[956] !== 1'b0)
+        $error("RESET VALUE g_group[2].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[956]);
+      if (domain_2[955] !== 1'b0)
+        $error("RESET VALUE g_group[2].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[955]);
+      if (domain_2[954] !== 1'b0)
+        $error("RESET VALUE g_group[2].u_group.u_requantizer.out_clip: %b after the reset, 1'b0 expected", domain_2[954]);
+      if (domain_2[953] !== 1'b0)
+        $error("RESET VALUE g_group[2].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[953]);
+      if (domain_2[952] !== 1'b0)
+        $error("RESET VALUE g_group[2].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[952]);
+      if (domain_2[951] !== 1'b0)
+        $error("RESET VALUE g_group[2].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[951]);
+      if (domain_2[950] !== 1'b0)
+        $error("RESET VALUE g_group[2].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[950]);
+      if (domain_2[949] !== 1'b0)
+        $error("RESET VALUE g_group[2].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[949]);
+      if (domain_2[948:947] !== 2'b00)
+        $error("RESET VALUE g_group[3].u_group.index: %b after the reset, 2'b00 expected", domain_2[948:947]);
+      if (domain_2[946] !== 1'b0)
+        $error("RESET VALUE g_group[3].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[946]);
+      if (domain_2[945] !== 1'b0)
+        $error("RESET VALUE g_group[3].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[945]);
+      if (domain_2[944] !== 1'b0)
+        $error("RESET VALUE g_group[3].u_group.u_requantizer.out_clip: %b after the reset, 1'b0 expected", domain_2[944]);
+      if (domain_2[943] !== 1'b0)
+        $error("RESET VALUE g_group[3].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[943]);
+      if (domain_2[942] !== 1'b0)
+        $error("RESET VALUE g_group[3].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[942]);
+      if (domain_2[941] !== 1'b0)
+        $error("RESET VALUE g_group[3].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[941]);
+      if (domain_2[940] !== 1'b0)
+        $error("RESET VALUE g_group[3].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[940]);
+      if (domain_2[939] !== 1'b0)
+        $error("RESET VALUE g_group[3].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[939]);
+      if (domain_2[938:937] !== 2'b00)
+        $error("RESET VALUE g_group[4].u_group.index: %b after the reset, 2'b00 expected", domain_2[938:937]);
+      if (domain_2[936] !== 1'b0)
+        $error("RESET VALUE g_group[4].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[936]);
+      if (domain_2[935] !== 1'b0)
+        $error("RESET VALUE g_group[4].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[935]);
+      if (domain_2[934] !== 1'b0)
+        $error("RESET VALUE g_group[4].u_group.u_requantizer.out_clip: %b after the reset, 1'b0 expected", domain_2[934]);
+      if (domain_2[933] !== 1'b0)
+        $error("RESET VALUE g_group[4].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[933]);
+      if (domain_2[932] !== 1'b0)
+        $error("RESET VALUE g_group[4].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[932]);
+      if (domain_2[931] !== 1'b0)
+        $error("RESET VALUE g_group[4].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[931]);
+      if (domain_2[930] !== 1'b0)
+        $error("RESET VALUE g_group[4].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[930]);
+      if (domain_2[929] !== 1'b0)
+        $error("RESET VALUE g_group[4].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[929]);
+      if (domain_2[928:927] !== 2'b00)
+        $error("RESET VALUE g_group[5].u_group.index: %b after the reset, 2'b00 expected", domain_2[928:927]);
+      if (domain_2[926] !== 1'b0)
+        $error("RESET VALUE g_group[5].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[926]);
+      if (domain_2[925] !== 1'b0)
+        $error("RESET VALUE g_group[5].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[925]);
+      if (domain_2[924] !== 1'b0)
+        $error("RESET VALUE g_group[5].u_group.u_requantizer.out_clip: %b after the reset, 1'b0 expected", domain_2[924]);
+      if (domain_2[923] !== 1'b0)
+        $error("RESET VALUE g_group[5].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[923]);
+      if (domain_2[922] !== 1'b0)
+        $error("RESET VALUE g_group[5].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[922]);
+      if (domain_2[921] !== 1'b0)
+        $error("RESET VALUE g_group[5].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[921]);
+      if (domain_2[920] !== 1'b0)
+        $error("RESET VALUE g_group[5].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[920]);
+      if (domain_2[919] !== 1'b0)
+        $error("RESET VALUE g_group[5].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[919]);
+      if (domain_2[918:917] !== 2'b00)
+        $error("RESET VALUE g_group[6].u_group.index: %b after the reset, 2'b00 expected", domain_2[918:917]);
+      if (domain_2[916] !== 1'b0)
+        $error("RESET VALUE g_group[6].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[916]);
+      if (domain_2[915] !== 1'b0)
+        $error("RESET VALUE g_group[6].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[915]);
+      if (domain_2[914] !== 1'b0)
+        $error("RESET VALUE g_group[6].u_group.u_requantizer.out_clip: %b after the reset, 1'b0 expected", domain_2[914]);
+      if (domain_2[913] !== 1'b0)
+        $error("RESET VALUE g_group[6].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[913]);
+      if (domain_2[912] !== 1'b0)
+        $error("RESET VALUE g_group[6].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[912]);
+      if (domain_2[911] !== 1'b0)
+        $error("RESET VALUE g_group[6].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[911]);
+      if (domain_2[910] !== 1'b0)
+        $error("RESET VALUE g_group[6].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[910]);
+      if (domain_2[909] !== 1'b0)
+        $error("RESET VALUE g_group[6].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[909]);
+      if (domain_2[908:907] !== 2'b00)
+        $error("RESET VALUE g_group[7].u_group.index: %b after the reset, 2'b00 expected", domain_2[908:907]);
+      if (domain_2[906] !== 1'b0)
+        $error("RESET VALUE g_group[7].u_group.phase_gate: %b after the reset, 1'b0 expected", domain_2[906]);
+      if (domain_2[905] !== 1'b0)
+        $error("RESET VALUE g_group[7].u_group.sequencing: %b after the reset, 1'b0 expected", domain_2[905]);
+      if (domain_2[904] !== 1'b0)
+        $error("RESET VALUE g_group[7].u_group.u_requantizer.out_clip: %b after the reset, 1'b0 expected", domain_2[904]);
+      if (domain_2[903] !== 1'b0)
+        $error("RESET VALUE g_group[7].u_group.u_requantizer.out_valid: %b after the reset, 1'b0 expected", domain_2[903]);
+      if (domain_2[902] !== 1'b0)
+        $error("RESET VALUE g_group[7].u_group.u_requantizer.valid_1: %b after the reset, 1'b0 expected", domain_2[902]);
+      if (domain_2[901] !== 1'b0)
+        $error("RESET VALUE g_group[7].u_group.u_requantizer.valid_2: %b after the reset, 1'b0 expected", domain_2[901]);
+      if (domain_2[900] !== 1'b0)
+        $error("RESET VALUE g_group[7].u_group.valid_1: %b after the reset, 1'b0 expected", domain_2[900]);
+      if (domain_2[899] !== 1'b0)
+        $error("RESET VALUE g_group[7].u_group.valid_2: %b after the reset, 1'b0 expected", domain_2[899]);
+      if (domain_2[898] !== 1'b0)
+        $error("RESET VALUE g_task[0].u_reducer.out_clip: %b after the reset, 1'b0 expected", domain_2[898]);
+      if (domain_2[897] !== 1'b0)
+        $error("RESET VALUE g_task[0].u_reducer.out_valid: %b after the reset, 1'b0 expected", domain_2[897]);
+      if (domain_2[896] !== 1'b0)
+        $error("RESET VALUE g_task[0].u_reducer.valid_1: %b after the reset, 1'b0 expected", domain_2[896]);
+      if (domain_2[895] !== 1'b0)
+        $error("RESET VALUE g_task[1].u_reducer.out_clip: %b after the reset, 1'b0 expected", domain_2[895]);
+      if (domain_2[894] !== 1'b0)
+        $error("RESET VALUE g_task[1].u_reducer.out_valid: %b after the reset, 1'b0 expected", domain_2[894]);
+      if (domain_2[893] !== 1'b0)
+        $error("RESET VALUE g_task[1].u_reducer.valid_1: %b after the reset, 1'b0 expected", domain_2[893]);
+      if (domain_2[892] !== 1'b0)
+        $error("RESET VALUE g_task[2].u_reducer.out_clip: %b after the reset, 1'b0 expected", domain_2[892]);
+      if (domain_2[891] !== 1'b0)
+        $error("RESET VALUE g_task[2].u_reducer.out_valid: %b after the reset, 1'b0 expected", domain_2[891]);
+      if (domain_2[890] !== 1'b0)
+        $error("RESET VALUE g_task[2].u_reducer.valid_1: %b after the reset, 1'b0 expected", domain_2[890]);
+      if (domain_2[889] !== 1'b0)
+        $error("RESET VALUE g_task[3].u_reducer.out_clip: %b after the reset, 1'b0 expected", domain_2[889]);
+      if (domain_2[888] !== 1'b0)
+        $error("RESET VALUE g_task[3].u_reducer.out_valid: %b after the reset, 1'b0 expected", domain_2[888]);
+      if (domain_2[887] !== 1'b0)
+        $error("RESET VALUE g_task[3].u_reducer.valid_1: %b after the reset, 1'b0 expected", domain_2[887]);
+      if (domain_2[886] !== 1'b0)
+        $error("RESET VALUE gates_ready: %b after the reset, 1'b0 expected", domain_2[886]);
+      if (domain_2[885:854] !== 32'b00000000000000000000000000000000)
+        $error("RESET VALUE u_control.config_errors: %b after the reset, 32'b00000000000000000000000000000000 expected", domain_2[885:854]);
+      if (domain_2[853:726] !== 128'b00000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000)
+        $error("RESET VALUE u_control.expert_scale: %b after the reset, 128'b00000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000 expected", domain_2[853:726]);
+      if (domain_2[725:686] !== 40'b0000000000000000000000000000000000000000)
+        $error("RESET VALUE u_control.expert_shift: %b after the reset, 40'b0000000000000000000000000000000000000000 expected", domain_2[725:686]);
+      if (domain_2[685:654] !== 32'b00000000000000000000000000000000)
+        $error("RESET VALUE u_control.framing_errors: %b after the reset, 32'b00000000000000000000000000000000 expected", domain_2[685:654]);
+      if (domain_2[653] !== 1'b1)
+        $error("RESET VALUE u_control.hold: %b after the reset, 1'b1 expected", domain_2[653]);
+      if (domain_2[652:650] !== 3'b000)
+        $error("RESET VALUE u_control.output_flag_count: %b after the reset, 3'b000 expected", domain_2[652:650]);
+      if (domain_2[649:646] !== 4'b0000)
+        $error("RESET VALUE u_control.output_flags: %b after the reset, 4'b0000 expected", domain_2[649:646]);
+      if (domain_2[645:614] !== 32'b00000000000000000000000000000000)
+        $error("RESET VALUE u_control.output_saturations: %b after the reset, 32'b00000000000000000000000000000000 expected", domain_2[645:614]);
+      if (domain_2[613:610] !== 4'b0000)
+        $error("RESET VALUE u_control.requant_flag_count: %b after the reset, 4'b0000 expected", domain_2[613:610]);
+      if (domain_2[609:602] !== 8'b00000000)
+        $error("RESET VALUE u_control.requant_flags: %b after the reset, 8'b00000000 expected", domain_2[609:602]);
+      if (domain_2[601:570] !== 32'b00000000000000000000000000000000)
+        $error("RESET VALUE u_control.requant_saturations: %b after the reset, 32'b00000000000000000000000000000000 expected", domain_2[601:570]);
       if (domain_2[569:538] !== 32'b00000000000000000000000000000000)
         $error("RESET VALUE u_control.samples_in: %b after the reset, 32'b00000000000000000000000000000000 expected", domain_2[569:538]);
       if (domain_2[537:506] !== 32'b00000000000000000000000000000000)
@@ -428,7 +464,7 @@
       file = $fopen(file_name, "a");
       $fdisplay(file, "reset domain_0 axi_clk 4 %0d", checks_0);
       $fdisplay(file, "reset domain_1 axi_clk 8 %0d", checks_1);
-      $fdisplay(file, "reset domain_2 clk 153 %0d", checks_2);
+      $fdisplay(file, "reset domain_2 clk 171 %0d", checks_2);
       $fdisplay(file, "reset domain_3 clk 4 %0d", checks_3);
       $fdisplay(file, "reset domain_4 clk 3 %0d", checks_4);
       $fclose(file);
@@ -461,6 +497,7 @@
     g_group[0].u_group.index,
     g_group[0].u_group.phase_gate,
     g_group[0].u_group.sequencing,
+    g_group[0].u_group.u_requantizer.out_clip,
     g_group[0].u_group.u_requantizer.out_valid,
     g_group[0].u_group.u_requantizer.valid_1,
     g_group[0].u_group.u_requantizer.valid_2,
@@ -469,6 +506,7 @@
     g_group[1].u_group.index,
     g_group[1].u_group.phase_gate,
     g_group[1].u_group.sequencing,
+    g_group[1].u_group.u_requantizer.out_clip,
     g_group[1].u_group.u_requantizer.out_valid,
     g_group[1].u_group.u_requantizer.valid_1,
     g_group[1].u_group.u_requantizer.valid_2,
@@ -477,6 +515,7 @@
     g_group[2].u_group.index,
     g_group[2].u_group.phase_gate,
     g_group[2].u_group.sequencing,
+    g_group[2].u_group.u_requantizer.out_clip,
     g_group[2].u_group.u_requantizer.out_valid,
     g_group[2].u_group.u_requantizer.valid_1,
     g_group[2].u_group.u_requantizer.valid_2,
@@ -485,6 +524,7 @@
     g_group[3].u_group.index,
     g_group[3].u_group.phase_gate,
     g_group[3].u_group.sequencing,
+    g_group[3].u_group.u_requantizer.out_clip,
     g_group[3].u_group.u_requantizer.out_valid,
     g_group[3].u_group.u_requantizer.valid_1,
     g_group[3].u_group.u_requantizer.valid_2,
@@ -493,6 +533,7 @@
     g_group[4].u_group.index,
     g_group[4].u_group.phase_gate,
     g_group[4].u_group.sequencing,
+    g_group[4].u_group.u_requantizer.out_clip,
     g_group[4].u_group.u_requantizer.out_valid,
     g_group[4].u_group.u_requantizer.valid_1,
     g_group[4].u_group.u_requantizer.valid_2,
@@ -501,6 +542,7 @@
     g_group[5].u_group.index,
     g_group[5].u_group.phase_gate,
     g_group[5].u_group.sequencing,
+    g_group[5].u_group.u_requantizer.out_clip,
     g_group[5].u_group.u_requantizer.out_valid,
     g_group[5].u_group.u_requantizer.valid_1,
     g_group[5].u_group.u_requantizer.valid_2,
@@ -509,6 +551,7 @@
     g_group[6].u_group.index,
     g_group[6].u_group.phase_gate,
     g_group[6].u_group.sequencing,
+    g_group[6].u_group.u_requantizer.out_clip,
     g_group[6].u_group.u_requantizer.out_valid,
     g_group[6].u_group.u_requantizer.valid_1,
     g_group[6].u_group.u_requantizer.valid_2,
@@ -517,17 +560,22 @@
     g_group[7].u_group.index,
     g_group[7].u_group.phase_gate,
     g_group[7].u_group.sequencing,
+    g_group[7].u_group.u_requantizer.out_clip,
     g_group[7].u_group.u_requantizer.out_valid,
     g_group[7].u_group.u_requantizer.valid_1,
     g_group[7].u_group.u_requantizer.valid_2,
     g_group[7].u_group.valid_1,
     g_group[7].u_group.valid_2,
+    g_task[0].u_reducer.out_clip,
     g_task[0].u_reducer.out_valid,
     g_task[0].u_reducer.valid_1,
+    g_task[1].u_reducer.out_clip,
     g_task[1].u_reducer.out_valid,
     g_task[1].u_reducer.valid_1,
+    g_task[2].u_reducer.out_clip,
     g_task[2].u_reducer.out_valid,
     g_task[2].u_reducer.valid_1,
+    g_task[3].u_reducer.out_clip,
     g_task[3].u_reducer.out_valid,
     g_task[3].u_reducer.valid_1,
     gates_ready,
@@ -536,6 +584,12 @@
     u_control.expert_shift,
     u_control.framing_errors,
     u_control.hold,
+    u_control.output_flag_count,
+    u_control.output_flags,
+    u_control.output_saturations,
+    u_control.requant_flag_count,
+    u_control.requant_flags,
+    u_control.requant_saturations,
     u_control.samples_in,
     u_control.samples_out,
     u_control.stage,
