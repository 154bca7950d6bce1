# ------------------------------------------------------------------------------
# enum_kind_rtl.patch  CTRL[2] enum_kind: descriptor kind 6 as an enum
# ------------------------------------------------------------------------------
# Applied by make eco-rtl to a copy of rtl/ (patch -p1). The released RTL
# stays as it is, so that make still rebuilds the layouts of release 3.1.

--- a/rtl/dser.sv
+++ b/rtl/dser.sv
@@ -110,6 +110,7 @@
   // Ingress and window
   logic               ingress_in_ready;
   logic               ctrl_enable;
+  logic               ctrl_enum_kind;
   logic               ingress_empty;
   logic               win_valid;
   logic [511:0]       win_data;
@@ -345,6 +346,7 @@
   field_decoder u_decoder (
     .clk                (clk),
     .rst                (rst_decoder),
+    .enum_kind          (ctrl_enum_kind),
     .win_valid          (win_valid),
     .win_data           (win_data),
     .win_len            (win_len),
@@ -611,6 +613,7 @@
     .core_ack           (core_ack),
     .core_rdata         (core_rdata),
     .ctrl_enable        (ctrl_enable),
+    .ctrl_enum_kind     (ctrl_enum_kind),
     .tbl_req            (tbl_req),
     .tbl_write          (tbl_write),
     .tbl_sel            (tbl_sel),
--- a/rtl/field_decoder.sv
+++ b/rtl/field_decoder.sv
@@ -5,6 +5,7 @@
 module field_decoder (
   input  logic             clk,
   input  logic             rst,
+  input  logic             enum_kind,
 
   // window from the ingress aligner
   input  logic             win_valid,
@@ -327,7 +328,7 @@
   always_comb begin
     for (int l = 0; l < 2; l++) begin
       case (lane_wire_type[l])
-        3'd0:    kind_ok[l] = match_kind[l] == 3'd0 || match_kind[l] == 3'd1;
+        3'd0:    kind_ok[l] = match_kind[l] == 3'd0 || match_kind[l] == 3'd1 || (enum_kind && match_kind[l] == 3'd6);
         3'd1:    kind_ok[l] = match_kind[l] == 3'd3;
         3'd2:    kind_ok[l] = match_kind[l] == 3'd4 || match_kind[l] == 3'd5;
         3'd5:    kind_ok[l] = match_kind[l] == 3'd2;
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -18,6 +18,7 @@
 
   // Control
   output logic        ctrl_enable,
+  output logic        ctrl_enum_kind,
 
   // Table port
   output logic        tbl_req,
@@ -137,7 +138,7 @@
   always_comb begin
     case (core_addr)
       ADDR_ID:                 read_value = ID_VALUE;
-      ADDR_CTRL:               read_value = {31'd0, ctrl_enable};
+      ADDR_CTRL:               read_value = {29'd0, ctrl_enum_kind, 1'b0, ctrl_enable};
       ADDR_STATUS:             read_value = {24'd0, ring_set, mbist_pass, mbist_done, mbist_running,
                                              completion_empty, arena_empty, ingress_empty, decoder_idle};
       ADDR_ERROR:              read_value = {30'd0, error};
@@ -168,6 +169,7 @@
       core_ack          <= 1'b0;
       core_rdata        <= '0;
       ctrl_enable       <= 1'b0;
+      ctrl_enum_kind    <= 1'b0;
       tbl_req           <= 1'b0;
       tbl_write         <= 1'b0;
       tbl_sel           <= 1'b0;
@@ -238,7 +240,8 @@
                 error[0] <= 1'b1;
               end
             end else begin
-              ctrl_enable <= core_wdata[0];
+              ctrl_enable    <= core_wdata[0];
+              ctrl_enum_kind <= core_wdata[2];
             end
           end
 
