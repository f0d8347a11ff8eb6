--- a/rtl/gje_slice.sv
+++ b/rtl/gje_slice.sv
@@ -40,8 +40,8 @@
   logic input_valid;
   logic [KEY_WIDTH-1:0] input_key;
   logic [MEASURE_WIDTH-1:0] input_measure;
-  // The null flags and code bit 2 are unread in this revision. Their flops
-  // are kept so that the null-skipping revision finds them in the netlist.
+  // The null flags and code bit 2 feed the null-skipping selects. Their flops
+  // are kept by name, as in the base revision.
   (* keep *) logic input_null;
   (* keep *) logic [COLUMNS*OP_WIDTH-1:0] ops;
   logic flush_request;
--- a/rtl/gje_slice_operand.sv
+++ b/rtl/gje_slice_operand.sv
@@ -3,12 +3,8 @@
   import gje_pkg::*;
 (
   input  logic [MEASURE_WIDTH-1:0]         measure,
-  // The null flag and code bit 2 are carried here unread, so that the
-  // null-skipping revision only has to gate the three selects below.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                             null_flag,
   input  logic [COLUMNS*OP_WIDTH-1:0]      ops,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [COLUMNS*MEASURE_WIDTH-1:0] operand,
   output logic [COLUMNS-1:0]               add_kind
 );
@@ -21,13 +17,17 @@
 
   for (genvar c = 0; c < COLUMNS; c++) begin : g_column
     logic [1:0] code;
+    logic skip;
 
     assign code = ops[c*OP_WIDTH +: 2];
 
+    // Codes 4 to 7 skip a null tuple: a zero operand leaves every partial as it is.
+    assign skip = null_flag && ops[c*OP_WIDTH + 2];
+
     // column selects
-    assign select_measure[c] = (code == OP_SUM) || (code == OP_MAX);
-    assign select_complement[c] = (code == OP_MIN);
-    assign select_one[c] = (code == OP_COUNT);
+    assign select_measure[c] = !skip && ((code == OP_SUM) || (code == OP_MAX));
+    assign select_complement[c] = !skip && (code == OP_MIN);
+    assign select_one[c] = !skip && (code == OP_COUNT);
     assign add_kind[c] = !code[1];
 
     // operand
