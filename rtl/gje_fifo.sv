// Register FIFO with clock-gated entries, for result buffers and the reply queue
module gje_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Checks start once reset has been seen, because the state before it is
  // arbitrary. The start value is for simulation, and only checks read the flag.
  logic reset_seen;
  logic checks_off;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_off = reset || !reset_seen;

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [WIDTH-1:0]         entry [DEPTH];

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    gje_data_register #(.WIDTH(WIDTH)) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .load(push && (write_pointer == POINTER_WIDTH'(e))),
      .d(push_data),
      .q(entry[e])
    );
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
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
      if (pop) begin
        count <= count - COUNT_WIDTH'(!push);
      end else begin
        count <= count + COUNT_WIDTH'(push);
      end
    end
  end

  // head
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == POINTER_WIDTH'(e)) begin
        head_data = head_data | entry[e];
      end
    end
  end

  assign head_valid = (count != '0);

  // credits keep the buffer from overflowing
  assert property (@(posedge clk) disable iff (checks_off) push |-> (count != COUNT_WIDTH'(DEPTH)) || pop);
  assert property (@(posedge clk) disable iff (checks_off) pop |-> head_valid);

endmodule
