// Tuple FIFO of one slice, one clock gate per entry
module gje_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0] count;
  logic [WIDTH-1:0] entry [DEPTH];

  // storage
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    gje_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == POINTER_WIDTH'(k))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[k] = value;
  end

  assign head_data = entry[read_pointer];
  assign not_empty = (count != '0);

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
    end
  end

  // Checks start once reset has been seen, and stay off for four cycles after
  // every reset, because the state before it is arbitrary: from a random start,
  // reset_n comes through two registers and may read low and then high again
  // before the bench's reset reaches it. The start values are for simulation, and
  // only checks read these flags.
  logic       reset_seen;
  logic [3:0] reset_history;

  initial reset_seen = 1'b0;
  initial reset_history = '1;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !reset_n};
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The credit loop must keep the FIFO from overflowing.
  a_no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    !(push && !pop && (count == (POINTER_WIDTH+1)'(DEPTH))));
  a_no_underflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || (|reset_history))
    !(pop && !not_empty));

endmodule
