// Per-column operand of one tuple, an AND-OR of decoded column selects
module gje_slice_operand
  import gje_pkg::*;
(
  input  logic [MEASURE_WIDTH-1:0]         measure,
  // The null flag and code bit 2 are carried here unread, so that the
  // null-skipping revision only has to gate the three selects below.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                             null_flag,
  input  logic [COLUMNS*OP_WIDTH-1:0]      ops,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [COLUMNS*MEASURE_WIDTH-1:0] operand,
  output logic [COLUMNS-1:0]               add_kind
);

  // Kept as nets through synthesis, so that the null-skipping revision can gate
  // each of them with one cell.
  (* keep *) logic [COLUMNS-1:0] select_measure;
  (* keep *) logic [COLUMNS-1:0] select_complement;
  (* keep *) logic [COLUMNS-1:0] select_one;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [1:0] code;

    assign code = ops[c*OP_WIDTH +: 2];

    // column selects
    assign select_measure[c] = (code == OP_SUM) || (code == OP_MAX);
    assign select_complement[c] = (code == OP_MIN);
    assign select_one[c] = (code == OP_COUNT);
    assign add_kind[c] = !code[1];

    // operand
    assign operand[c*MEASURE_WIDTH +: MEASURE_WIDTH] = ({MEASURE_WIDTH{select_measure[c]}} & measure)
                                                     | ({MEASURE_WIDTH{select_complement[c]}} & ~measure)
                                                     | {{(MEASURE_WIDTH-1){1'b0}}, select_one[c]};
  end

endmodule
