diff --git a/rtl/axim_lpm.sv b/rtl/axim_lpm.sv
index c6aecc5..2b705cb 100644
--- a/rtl/axim_lpm.sv
+++ b/rtl/axim_lpm.sv
@@ -191,6 +191,7 @@ module axim_lpm
   logic [DATA_BITS-1:0]       core_read_data;
   logic [31:0]                core_corrected_count;
   logic [31:0]                core_uncorrectable_count;
+  logic [8:0]                 core_error_source;
 
   // the top's own chains are stitched after synthesis
   /* verilator lint_off UNUSEDSIGNAL */
@@ -546,6 +547,7 @@ module axim_lpm
     .read_data            (core_read_data),
     .corrected_count      (core_corrected_count),
     .uncorrectable_count  (core_uncorrectable_count),
+    .error_source         (core_error_source),
     .slot_misuse_seen     (slot_misuse_seen),
     .acc_valid            (acc_valid),
     .acc_write            (acc_write),
@@ -607,7 +609,8 @@ module axim_lpm
     .core_result_base         (core_result_base),
     .core_read_data           (core_read_data),
     .core_corrected_count     (core_corrected_count),
-    .core_uncorrectable_count (core_uncorrectable_count)
+    .core_uncorrectable_count (core_uncorrectable_count),
+    .core_error_source        (core_error_source)
   );
 
 endmodule
diff --git a/rtl/lpm_axil_regs.sv b/rtl/lpm_axil_regs.sv
index 5e26d3c..0390de6 100644
--- a/rtl/lpm_axil_regs.sv
+++ b/rtl/lpm_axil_regs.sv
@@ -42,7 +42,8 @@ module lpm_axil_regs
   input  logic [NODE_BITS-1:0]   core_result_base,
   input  logic [DATA_BITS-1:0]   core_read_data,
   input  logic [31:0]            core_corrected_count,
-  input  logic [31:0]            core_uncorrectable_count
+  input  logic [31:0]            core_uncorrectable_count,
+  input  logic [8:0]             core_error_source
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -91,7 +92,8 @@ module lpm_axil_regs
         write_resp = cmd_allowed ? RESP_OKAY : RESP_SLVERR;
       end
       REG_ID[11:2], REG_CONFIG[11:2], REG_STATUS[11:2], REG_RESULT[11:2],
-      REG_RDATA_LO[11:2], REG_RDATA_HI[11:2], REG_CORRECTED[11:2], REG_UNCORRECTABLE[11:2]: begin
+      REG_RDATA_LO[11:2], REG_RDATA_HI[11:2], REG_CORRECTED[11:2], REG_UNCORRECTABLE[11:2],
+      REG_ERROR_SOURCE[11:2]: begin
         write_resp = RESP_SLVERR;
       end
       default: begin
@@ -186,6 +188,7 @@ module lpm_axil_regs
       REG_RDATA_HI[11:2]:      read_value = 32'(core_read_data[DATA_BITS-1:32]);
       REG_CORRECTED[11:2]:     read_value = core_corrected_count;
       REG_UNCORRECTABLE[11:2]: read_value = core_uncorrectable_count;
+      REG_ERROR_SOURCE[11:2]:  read_value = 32'(core_error_source);
       default: begin
         read_value = '0;
         read_resp = RESP_DECERR;
diff --git a/rtl/lpm_cmd_engine.sv b/rtl/lpm_cmd_engine.sv
index 1e40d81..982d62f 100644
--- a/rtl/lpm_cmd_engine.sv
+++ b/rtl/lpm_cmd_engine.sv
@@ -23,6 +23,7 @@ module lpm_cmd_engine
   output logic [DATA_BITS-1:0]              read_data,
   output logic [31:0]                       corrected_count,
   output logic [31:0]                       uncorrectable_count,
+  output logic [8:0]                        error_source,
 
   input  logic [1:0]                        slot_misuse_seen,
 
@@ -534,4 +535,60 @@ module lpm_cmd_engine
     end
   end
 
+  // first event by lowest lane, then lowest stage
+  logic                         event_any;
+  logic                         event_several;
+  logic                         lane0_event;
+  logic [TRIE_STAGES-1:0]       lane_events;
+  logic                         first_lane;
+  logic [GLOBAL_STAGE_BITS-1:0] first_stage;
+
+  always_comb begin
+    event_any = 1'b0;
+    event_several = 1'b0;
+    for (int i = 0; i < EVENT_BITS; i++) begin
+      event_several = event_several || (event_any && uncorrectable_events[i]);
+      event_any = event_any || uncorrectable_events[i];
+    end
+  end
+
+  assign lane0_event = |uncorrectable_events[TRIE_STAGES-1:0];
+  assign first_lane = event_any && !lane0_event;
+  assign lane_events = lane0_event ? uncorrectable_events[TRIE_STAGES-1:0] : uncorrectable_events[EVENT_BITS-1:TRIE_STAGES];
+
+  always_comb begin
+    first_stage = '0;
+    for (int k = TRIE_STAGES - 1; k >= 0; k--) begin
+      if (lane_events[k]) begin
+        first_stage = GLOBAL_STAGE_BITS'(k);
+      end
+    end
+  end
+
+  // error source
+  logic                         error_valid;
+  logic                         error_lane;
+  logic [GLOBAL_STAGE_BITS-1:0] error_stage;
+  logic                         error_more;
+
+  // A clear loads the events of its own edge as an empty register would, so
+  // that the register and the counter hold the same events after it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_valid <= 1'b0;
+      error_lane <= 1'b0;
+      error_stage <= '0;
+      error_more <= 1'b0;
+    end else if (clear || !error_valid) begin
+      error_valid <= event_any;
+      error_lane <= first_lane;
+      error_stage <= first_stage;
+      error_more <= event_several;
+    end else begin
+      error_more <= error_more || event_any;
+    end
+  end
+
+  assign error_source = {error_more, error_stage, 2'b00, error_lane, error_valid};
+
 endmodule
diff --git a/rtl/lpm_pkg.sv b/rtl/lpm_pkg.sv
index 99e89f0..f3d7619 100644
--- a/rtl/lpm_pkg.sv
+++ b/rtl/lpm_pkg.sv
@@ -65,6 +65,7 @@ package lpm_pkg;
   localparam logic [11:0] REG_RDATA_HI = 12'h024;
   localparam logic [11:0] REG_CORRECTED = 12'h028;
   localparam logic [11:0] REG_UNCORRECTABLE = 12'h02C;
+  localparam logic [11:0] REG_ERROR_SOURCE = 12'h030;
   localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;
 
   // scan
