diff --git a/rtl/meuse_psfp.sv b/rtl/meuse_psfp.sv
--- a/rtl/meuse_psfp.sv
+++ b/rtl/meuse_psfp.sv
@@ -102,6 +102,7 @@ module meuse_psfp
   logic [8:0]  clear_index;
   logic        ctrl_unknown_drop;
   logic        ctrl_key_inner;
+  logic        ctrl_gate_open;
   logic [31:0] tag0;
   logic [31:0] tag1;
   logic [12:0] rec_timeout;
@@ -138,6 +139,7 @@ module meuse_psfp
     .response_rdata         (response_rdata),
     .ctrl_unknown_drop      (ctrl_unknown_drop),
     .ctrl_key_inner         (ctrl_key_inner),
+    .ctrl_gate_open         (ctrl_gate_open),
     .tag0                   (tag0),
     .tag1                   (tag1),
     .rec_timeout            (rec_timeout),
@@ -253,6 +255,7 @@ module meuse_psfp
     .clear_index         (clear_index),
     .filter_access_rdata (filter_access_rdata),
     .ctrl_unknown_drop   (ctrl_unknown_drop),
+    .ctrl_gate_open      (ctrl_gate_open),
     .gate_state          (gate_state),
     .sel_valid           (sel_valid),
     .sel_frame           (sel_frame),
diff --git a/rtl/psfp_ctrl.sv b/rtl/psfp_ctrl.sv
--- a/rtl/psfp_ctrl.sv
+++ b/rtl/psfp_ctrl.sv
@@ -24,6 +24,7 @@ module psfp_ctrl
   // REGISTERS
   output logic        ctrl_unknown_drop,
   output logic        ctrl_key_inner,
+  output logic        ctrl_gate_open,
   output logic [31:0] tag0,
   output logic [31:0] tag1,
   output logic [12:0] rec_timeout,
@@ -152,6 +153,7 @@ module psfp_ctrl
   // REGISTERS
   logic        unknown_drop;
   logic        key_inner;
+  logic        gate_open;
   logic [15:0] hdr_discards;
   logic [11:0] cycle_ns;
   logic [19:0] tag0_fields;             // EN, LEN, TPID
@@ -163,7 +165,7 @@ module psfp_ctrl
     register_rdata = '0;
     unique case (register_index)
       3'd0:    register_rdata = BLOCK_ID;
-      3'd1:    register_rdata = {30'd0, key_inner, unknown_drop};
+      3'd1:    register_rdata = {29'd0, gate_open, key_inner, unknown_drop};
       3'd2:    register_rdata = {16'd0, hdr_discards};
       3'd3:    register_rdata = {20'd0, cycle_ns};
       3'd4:    register_rdata = {19'd0, rec_timeout};
@@ -177,6 +179,7 @@ module psfp_ctrl
 
   assign ctrl_unknown_drop = unknown_drop;
   assign ctrl_key_inner    = key_inner;
+  assign ctrl_gate_open    = gate_open;
   assign tag0              = {tag0_fields[19], 12'd0, tag0_fields[18:0]};
   assign tag1              = {tag1_fields[19], 12'd0, tag1_fields[18:0]};
 
@@ -255,9 +258,11 @@ module psfp_ctrl
     if (!rst_n) begin
       unknown_drop <= 1'b0;
       key_inner    <= 1'b0;
+      gate_open    <= 1'b0;
     end else if (control_load) begin
       unknown_drop <= command_wdata[0];
       key_inner    <= command_wdata[1];
+      gate_open    <= command_wdata[2];
     end
   end
 
diff --git a/rtl/psfp_filter.sv b/rtl/psfp_filter.sv
--- a/rtl/psfp_filter.sv
+++ b/rtl/psfp_filter.sv
@@ -14,6 +14,7 @@ module psfp_filter
 
   // REGISTERS AND GATES
   input  logic        ctrl_unknown_drop,
+  input  logic        ctrl_gate_open,                 // no frame is dropped for its gate
   input  logic [63:0] gate_state,
 
   // SEL STAGE
@@ -194,7 +195,7 @@ module psfp_filter
 
   assign oversize      = (max_sdu != 14'd0) & (chk_length > max_sdu);
   assign port_admitted = port_mask[chk_port];
-  assign gate_closed   = gate_en & ~gate_held[gate];
+  assign gate_closed   = gate_en & ~ctrl_gate_open & ~gate_held[gate];
 
   always_comb begin
     if (chk_reason != REASON_NONE) begin
