diff -ruN a/rtl/lp/cpa_engine.sv b/rtl/lp/cpa_engine.sv
--- a/rtl/lp/cpa_engine.sv
+++ b/rtl/lp/cpa_engine.sv
@@ -106,6 +106,7 @@
 
     // NORMALIZER
     logic [11:0]        gain;
+    logic [15:0]        gain_peak;
     logic               norm_measured;
     logic               norm_enable_active;
     logic               a0_valid;
@@ -187,6 +188,7 @@
         .norm_sat_event     (norm_sat_event),
         .norm_refused_event (norm_refused_event),
         .gain               (gain),
+        .gain_peak          (gain_peak),
         .ack_level          (ack_level),
         .rdata_hold         (rdata_hold),
         .run                (run),
@@ -348,6 +350,7 @@
             .a0_i           (a0_i),
             .a0_q           (a0_q),
             .gain           (gain),
+            .gain_peak      (gain_peak),
             .measured       (norm_measured),
             .norm_sat_event (norm_sat_event)
         );
@@ -363,6 +366,7 @@
         assign a0_i               = f_i;
         assign a0_q               = f_q;
         assign gain               = '0;
+        assign gain_peak          = '0;
         assign norm_measured      = 1'b0;
         assign norm_sat_event     = 1'b0;
         assign norm_enable_active = 1'b0;
diff -ruN a/rtl/lp/normalizer.sv b/rtl/lp/normalizer.sv
--- a/rtl/lp/normalizer.sv
+++ b/rtl/lp/normalizer.sv
@@ -19,6 +19,7 @@
     output logic signed [15:0] a0_i,
     output logic signed [15:0] a0_q,
     output logic [11:0]        gain,
+    output logic [15:0]        gain_peak,
     output logic               measured,
     output logic               norm_sat_event
 );
@@ -68,6 +69,24 @@
         end
     end
 
+    // PEAK OF THE GAIN
+    // Loaded at the same edges as gain, so that NORM_PEAK always reads a gain with its own peak.
+    logic [16:0] g_next_peak;
+    logic [15:0] point_peak;
+
+    assign point_peak = !wrap            ? gain_peak
+                      : !en_active       ? 16'd0
+                      : g_next_peak[16]  ? 16'hFFFF
+                      : g_next_peak[15:0];
+
+    always_ff @(posedge wrap_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            gain_peak <= '0;
+        end else begin
+            gain_peak <= point_peak;
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             n1_valid <= 1'b0;
@@ -200,10 +219,12 @@
     logic        saturate;
     logic [17:0] shifted;
     logic        fits;
+    logic        g_next_load;
 
-    assign saturate = 17'(target[15:2]) >= peak_next;
-    assign shifted  = {remainder, dividend_low[1]};
-    assign fits     = shifted >= 18'(divide_peak);
+    assign saturate    = 17'(target[15:2]) >= peak_next;
+    assign shifted     = {remainder, dividend_low[1]};
+    assign fits        = shifted >= 18'(divide_peak);
+    assign g_next_load = divide_busy && (divide_count == 4'd1) && (divide_peak != '0);
 
     always_ff @(posedge measure_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -215,9 +236,11 @@
             divide_count <= '0;
             saturated    <= 1'b0;
             g_next       <= UNITY;
+            g_next_peak  <= '0;
         end else begin
-            if (divide_busy && (divide_count == 4'd1) && (divide_peak != '0)) begin
-                g_next <= saturated ? GAIN_MAX : quotient;
+            if (g_next_load) begin
+                g_next      <= saturated ? GAIN_MAX : quotient;
+                g_next_peak <= divide_peak;
             end
             if (close) begin
                 divide_busy  <= 1'b1;
diff -ruN a/rtl/lp/reg_bank.sv b/rtl/lp/reg_bank.sv
--- a/rtl/lp/reg_bank.sv
+++ b/rtl/lp/reg_bank.sv
@@ -24,6 +24,7 @@
     input  logic               norm_sat_event,
     input  logic               norm_refused_event,
     input  logic [11:0]        gain,
+    input  logic [15:0]        gain_peak,
     output logic               ack_level,
     output logic [31:0]        rdata_hold,
     output logic               run,
@@ -70,6 +71,7 @@
     localparam logic [5:0] NORM_WINDOW_WORD   = 6'h12;
     localparam logic [5:0] NORM_TARGET_WORD   = 6'h13;
     localparam logic [5:0] NORM_GAIN_WORD     = 6'h14;
+    localparam logic [5:0] NORM_PEAK_WORD     = 6'h15;
 
     localparam logic [31:0] ID_VALUE   = revision::ID;
     localparam logic [15:0] LENGTH_MIN = 16'd32;
@@ -173,6 +175,7 @@
             NORM_WINDOW_WORD:   read_value = {6'd0, window_length, 6'd0, window_start};
             NORM_TARGET_WORD:   read_value = {16'd0, target};
             NORM_GAIN_WORD:     read_value = NORMALIZE ? {20'd0, gain} : '0;
+            NORM_PEAK_WORD:     read_value = NORMALIZE ? {4'd0, gain, gain_peak} : '0;
             default:            read_value = '0;
         endcase
     end
