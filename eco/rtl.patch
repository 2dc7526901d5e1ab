--- a/rtl/aqm_decision.sv
+++ b/rtl/aqm_decision.sv
@@ -15,6 +15,7 @@
   input  logic                classic_ecn,
   input  logic                seed_load,
   input  logic [31:0]         seed_value,
+  output logic                random_step,
 
   input  logic                desc_valid,
   input  logic [FLOW_W-1:0]   desc_flow,
@@ -287,12 +288,14 @@
   assign random_step2 = random_step1 ^ (random_step1 >> 17);
   assign random_next  = random_step2 ^ (random_step2 << 5);
 
+  assign random_step = valid[7] && !plain[7];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       random_state <= SEED_RESET;
     end else if (seed_load) begin
       random_state <= seed_value == '0 ? 32'd1 : seed_value;
-    end else if (valid[7] && !plain[7]) begin
+    end else if (random_step) begin
       random_state <= random_next;
     end
   end
--- a/rtl/aqm_slice.sv
+++ b/rtl/aqm_slice.sv
@@ -46,6 +46,7 @@
   logic                classic_ecn;
   logic                seed_load;
   logic [31:0]         seed_value;
+  logic                random_step;
   logic                sweep_active;
   logic [BUCKET_W-1:0] sweep_index;
 
@@ -154,6 +155,7 @@
     .classic_ecn    (classic_ecn),
     .seed_load      (seed_load),
     .seed_value     (seed_value),
+    .random_step    (random_step),
     .sweep_active   (sweep_active),
     .sweep_index    (sweep_index),
     .slice_ready    (slice_ready)
@@ -234,6 +236,7 @@
     .classic_ecn      (classic_ecn),
     .seed_load        (seed_load),
     .seed_value       (seed_value),
+    .random_step      (random_step),
     .desc_valid       (desc_hold_valid),
     .desc_flow        (desc_flow),
     .desc_length      (desc_length),
--- a/rtl/aqm_slice_cfg.sv
+++ b/rtl/aqm_slice_cfg.sv
@@ -45,6 +45,7 @@
   output logic                  aqm_en,
   output logic                  qprot_en,
   output logic                  classic_ecn,
+  input  logic                  random_step,
   output logic                  seed_load,
   output logic [31:0]           seed_value,
 
@@ -130,6 +131,7 @@
   logic        overrun_desc;
   logic        overrun_report;
   logic        write_register;
+  logic        seed_write;
   logic [31:0] register_rdata;
 
   assign alpha = gains[15:0];
@@ -148,9 +150,25 @@
   end
 
   assign write_register = reg_done && write_q;
-  assign seed_load      = write_register && addr_q == SREG_SEED;
+  assign seed_write     = write_register && addr_q == SREG_SEED;
   assign seed_value     = wdata_q;
 
+  // load the seed when the generator does not step
+  // A SEED write that meets a step is loaded at the next edge, after the
+  // descriptor has drawn from the stepped state. Steps are at least two
+  // cycles apart, and wdata_q holds until the edge after cfg_ack.
+  logic seed_defer;
+
+  assign seed_load = seed_defer || (seed_write && !random_step);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      seed_defer <= 1'b0;
+    end else begin
+      seed_defer <= seed_write && random_step;
+    end
+  end
+
   // latch a request, serve it, acknowledge for one cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -208,7 +226,6 @@
       aqm_en         <= CONTROL_RESET[0];
       qprot_en       <= CONTROL_RESET[1];
       classic_ecn    <= CONTROL_RESET[2];
-      seed           <= SEED_RESET;
     end else if (write_register) begin
       case (addr_q)
         SREG_GAINS: begin
@@ -225,15 +242,21 @@
           qprot_en    <= wdata_q[1];
           classic_ecn <= wdata_q[2];
         end
-        SREG_SEED: begin
-          seed <= wdata_q;
-        end
         default: begin
         end
       endcase
     end
   end
 
+  // write the seed with the generator's load
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      seed <= SEED_RESET;
+    end else if (seed_load) begin
+      seed <= wdata_q;
+    end
+  end
+
   logic clear_desc;
   logic clear_report;
 
--- a/rtl/aqm_top.sv
+++ b/rtl/aqm_top.sv
@@ -158,17 +158,22 @@
   );
 
   // update sequencer
+  // It skips a slice that is held or not ready. slice_ok also waits for the
+  // broadcast registers and stays for STATUS alone.
+  logic [3:0]        slice_live;
   logic [3:0]        upd_valid;
   logic [FLOW_W-1:0] upd_flow;
 
+  assign slice_live = slice_ready & ~slice_held;
+
   aqm_update_seq u_update_seq (
-    .clk      (clk),
-    .rst_n    (core_rst_n),
-    .enable   (upd_en),
-    .period   (upd_period),
-    .slice_ok (slice_ok),
-    .upd_valid(upd_valid),
-    .upd_flow (upd_flow)
+    .clk       (clk),
+    .rst_n     (core_rst_n),
+    .enable    (upd_en),
+    .period    (upd_period),
+    .slice_live(slice_live),
+    .upd_valid (upd_valid),
+    .upd_flow  (upd_flow)
   );
 
   // slice resets
--- a/rtl/aqm_update_seq.sv
+++ b/rtl/aqm_update_seq.sv
@@ -7,7 +7,7 @@
   input  logic              rst_n,
   input  logic              enable,
   input  logic [15:0]       period,
-  input  logic [3:0]        slice_ok,
+  input  logic [3:0]        slice_live,
   output logic [3:0]        upd_valid,
   output logic [FLOW_W-1:0] upd_flow
 );
@@ -39,14 +39,16 @@
     end
   end
 
-  // A slice that is held, not ready or still receiving broadcast registers
-  // skips the update, and its flow is taken up again on the next walk.
+  // A slice that is held or not ready skips the update, and its flow is
+  // taken up again on the next walk. A slice is not ready until the sweep
+  // after its reset has ended, long after its broadcast registers have
+  // arrived, so a broadcast write in flight does not hold the update back.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       upd_valid <= '0;
       upd_flow  <= '0;
     end else begin
-      upd_valid <= {4{fire}} & slice_ok;
+      upd_valid <= {4{fire}} & slice_live;
       if (fire) begin
         upd_flow <= flow;
       end
