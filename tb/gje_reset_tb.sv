// Four-state reset check of the engine top, on RTL or on the routed netlists
`timescale 1ns / 1ps

module gje_reset_tb;

  localparam real PERIOD_NS = 0.833;
  localparam int UNKNOWN_CYCLES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_SETTLE = 2;
  localparam int MAX_BEATS = 64;
  localparam int DRAINS_WANTED = 2;
  localparam int IDLE_AFTER_END = 300;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_REPORTS = 20;

  // stimulus commands
  localparam logic [1:0] COMMAND_BEAT = 2'd0;
  localparam logic [1:0] COMMAND_RESET = 2'd1;
  localparam logic [1:0] COMMAND_WAIT_DRAIN = 2'd2;
  localparam logic [1:0] COMMAND_END = 2'd3;

  logic clk = 1'b0;
  logic rst_n;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic [7:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [287:0] m_axis_tdata;
  logic [3:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  gje_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // stimulus table
  logic [1:0] command [MAX_BEATS];
  logic [255:0] beat_data [MAX_BEATS];
  logic [31:0] beat_keep [MAX_BEATS];
  logic [7:0] beat_user [MAX_BEATS];
  int beat_count = 0;

  function automatic void add(logic [1:0] kind, logic [3:0] packet, logic [255:0] data, logic [31:0] keep);
    command[beat_count] = kind;
    beat_data[beat_count] = data;
    beat_keep[beat_count] = keep;
    beat_user[beat_count] = {packet, 4'b0000};
    beat_count++;
  endfunction

  function automatic logic [255:0] lanes(logic [31:0] key0, logic [31:0] key1, logic [31:0] key2,
                                         logic [31:0] key3, logic [31:0] measure);
    return {measure ^ 32'h3, key3, measure ^ 32'h2, key2, measure ^ 32'h1, key1, measure, key0};
  endfunction

  initial begin
    // first query: codes, builds, an unknown packet, tuples, flush and drain
    add(COMMAND_BEAT, 4'd1, 256'({3'd3, 3'd2, 3'd1, 3'd0}), '1);
    add(COMMAND_BEAT, 4'd2, lanes(7, 9, 23, 1000, 0), '1);
    add(COMMAND_BEAT, 4'd2, lanes(5, 77, 100000, 0, 0), 32'h00FF_FFFF);
    add(COMMAND_BEAT, 4'd9, '0, '0);
    for (int step = 0; step < 12; step++) begin
      add(COMMAND_BEAT, 4'd0, lanes(7, (step % 2 == 0) ? 9 : 42, 23 + 64 * step, 1000, 32'(step * 977)), '1);
    end
    add(COMMAND_BEAT, 4'd3, '0, '0);
    for (int step = 0; step < 4; step++) begin
      add(COMMAND_BEAT, 4'd0, lanes(5, 77, 100000, 31, 32'hFFFF_FFF0 + 32'(step)), '1);
    end
    add(COMMAND_BEAT, 4'd4, '0, '0);
    add(COMMAND_WAIT_DRAIN, 4'd0, '0, '0);

    // second query, cut by a reset while tuples are in flight
    add(COMMAND_BEAT, 4'd1, 256'({3'd0, 3'd1, 3'd2, 3'd3}), '1);
    add(COMMAND_BEAT, 4'd2, lanes(11, 13, 17, 19, 0), '1);
    for (int step = 0; step < 6; step++) begin
      add(COMMAND_BEAT, 4'd0, lanes(11, 13 + 64 * step, 17, 19, 32'(step)), '1);
    end
    add(COMMAND_RESET, 4'd0, '0, '0);

    // third query after the reset
    add(COMMAND_BEAT, 4'd2, lanes(11, 13, 17, 19, 0), '1);
    for (int step = 0; step < 8; step++) begin
      add(COMMAND_BEAT, 4'd0, lanes(11, 13, 17 + 64 * step, 19, 32'(step)), '1);
    end
    add(COMMAND_BEAT, 4'd3, '0, '0);
    add(COMMAND_BEAT, 4'd4, '0, '0);
    add(COMMAND_WAIT_DRAIN, 4'd0, '0, '0);
    add(COMMAND_END, 4'd0, '0, '0);
  end

  // check state
  int cycle = 0;
  int reset_age = 0;
  bit released_once = 1'b0;
  int findings = 0;
  int checked_cycles = 0;
  int records = 0;
  int drains_seen = 0;
  int last_progress = 0;
  bit stalled = 1'b0;

  task automatic report(string what);
    if (findings < MAX_REPORTS) begin
      $display("XCHECK unknown at cycle %0d: %s", cycle, what);
    end
    findings++;
  endtask

  // X or Z in any bit
  function automatic bit unknown(logic [1023:0] value);
    return $isunknown(value);
  endfunction

  task automatic check_top();
    if (unknown({s_axis_tready, m_axis_tvalid})) begin
      report($sformatf("s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    end else if (m_axis_tvalid && unknown({m_axis_tuser, m_axis_tlast})) begin
      report($sformatf("m_axis_tuser %b m_axis_tlast %b with m_axis_tvalid", m_axis_tuser, m_axis_tlast));
    end
  endtask

  // Partition boundary handshakes, by port name so that RTL and netlist share them.
  task automatic check_partitions();
    if (unknown({dut.u_combine.lane_valid, dut.u_combine.lane_credit, dut.u_combine.cfg_flush,
                 dut.u_combine.cfg_clear, dut.u_combine.sts_active, dut.u_combine.sts_queued,
                 dut.u_combine.vic_request, dut.u_combine.vic_grant, dut.u_combine.vic_valid})) begin
      report($sformatf("u_combine lane_valid %b lane_credit %b cfg_flush %b cfg_clear %b sts_active %b sts_queued %b vic_request %b vic_grant %b vic_valid %b",
                       dut.u_combine.lane_valid, dut.u_combine.lane_credit, dut.u_combine.cfg_flush,
                       dut.u_combine.cfg_clear, dut.u_combine.sts_active, dut.u_combine.sts_queued,
                       dut.u_combine.vic_request, dut.u_combine.vic_grant, dut.u_combine.vic_valid));
    end
    check_bank(0, dut.u_bank0.vic_valid, dut.u_bank0.vic_build, dut.u_bank0.vic_credit, dut.u_bank0.cfg_drain,
               dut.u_bank0.cfg_clear, dut.u_bank0.sts_build_valid, dut.u_bank0.sts_build_outcome,
               dut.u_bank0.res_valid, dut.u_bank0.res_summary, dut.u_bank0.res_credit);
    check_bank(1, dut.u_bank1.vic_valid, dut.u_bank1.vic_build, dut.u_bank1.vic_credit, dut.u_bank1.cfg_drain,
               dut.u_bank1.cfg_clear, dut.u_bank1.sts_build_valid, dut.u_bank1.sts_build_outcome,
               dut.u_bank1.res_valid, dut.u_bank1.res_summary, dut.u_bank1.res_credit);
    check_bank(2, dut.u_bank2.vic_valid, dut.u_bank2.vic_build, dut.u_bank2.vic_credit, dut.u_bank2.cfg_drain,
               dut.u_bank2.cfg_clear, dut.u_bank2.sts_build_valid, dut.u_bank2.sts_build_outcome,
               dut.u_bank2.res_valid, dut.u_bank2.res_summary, dut.u_bank2.res_credit);
    check_bank(3, dut.u_bank3.vic_valid, dut.u_bank3.vic_build, dut.u_bank3.vic_credit, dut.u_bank3.cfg_drain,
               dut.u_bank3.cfg_clear, dut.u_bank3.sts_build_valid, dut.u_bank3.sts_build_outcome,
               dut.u_bank3.res_valid, dut.u_bank3.res_summary, dut.u_bank3.res_credit);
  endtask

  task automatic check_bank(int number, logic vic_valid, logic vic_build, logic vic_credit, logic cfg_drain,
                            logic cfg_clear, logic build_valid, logic [1:0] build_outcome,
                            logic res_valid, logic res_summary, logic res_credit);
    if (unknown({vic_valid, vic_credit, cfg_drain, cfg_clear, build_valid, res_valid, res_credit})
        || (vic_valid && unknown(vic_build))
        || (build_valid && unknown(build_outcome))
        || (res_valid && unknown(res_summary))) begin
      report($sformatf("u_bank%0d vic_valid %b vic_build %b vic_credit %b cfg_drain %b cfg_clear %b sts_build_valid %b sts_build_outcome %b res_valid %b res_summary %b res_credit %b",
                       number, vic_valid, vic_build, vic_credit, cfg_drain, cfg_clear, build_valid,
                       build_outcome, res_valid, res_summary, res_credit));
    end
  endtask

  // driver state
  int index = 0;
  int reset_left = 0;
  bit offering = 1'b0;
  bit waiting_drain = 1'b0;
  bit finished = 1'b0;
  int idle_left = IDLE_AFTER_END;
  logic [15:0] ready_pattern = 16'hACE1;
  int drains_at_wait = 0;

  task automatic drive_idle();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= 'x;
    s_axis_tkeep <= 'x;
    s_axis_tuser <= 'x;
    s_axis_tlast <= 1'bx;
  endtask

  task automatic next_command();
    offering = 1'b0;
    case (command[index])
      COMMAND_BEAT: begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat_data[index];
        s_axis_tkeep <= beat_keep[index];
        s_axis_tuser <= beat_user[index];
        s_axis_tlast <= 1'b0;
        offering = 1'b1;
        index++;
      end
      COMMAND_RESET: begin
        drive_idle();
        rst_n <= 1'b0;
        reset_age = 0;
        reset_left = RESET_CYCLES;
        index++;
      end
      COMMAND_WAIT_DRAIN: begin
        drive_idle();
        waiting_drain = 1'b1;
        drains_at_wait = drains_seen;
        index++;
      end
      default: begin
        drive_idle();
        finished = 1'b1;
      end
    endcase
  endtask

  // all-X start, then the minimum reset with the stream idle
  initial begin
    rst_n = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    s_axis_tvalid = 1'bx;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;
    m_axis_tready = 1'bx;
    repeat (UNKNOWN_CYCLES) @(posedge clk);
    scan_en <= 1'b0;
    rst_n <= 1'b0;
    s_axis_tvalid <= 1'b0;
    reset_left = RESET_CYCLES;
  end

  always @(posedge clk) begin
    cycle++;

    // checks: the top's handshakes from the second edge of the first reset on,
    // the partition boundary once that reset has run its minimum length
    if (rst_n === 1'b0) begin
      reset_age++;
    end
    if (reset_age >= RESET_SETTLE) begin
      checked_cycles++;
      check_top();
      if (released_once) begin
        check_partitions();
      end
    end

    // records
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      records++;
      last_progress = cycle;
      if (m_axis_tuser[3:2] === 2'd2 && m_axis_tdata[3:0] === 4'd4) begin
        drains_seen++;
      end
    end

    // stimulus
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        released_once = 1'b1;
      end
    end else if (rst_n === 1'b1 && !finished) begin
      if (offering) begin
        if (s_axis_tready === 1'b1) begin
          last_progress = cycle;
          next_command();
        end
      end else if (waiting_drain) begin
        if (drains_seen > drains_at_wait) begin
          waiting_drain = 1'b0;
          next_command();
        end
      end else begin
        next_command();
      end
    end else if (finished) begin
      idle_left--;
      if (idle_left == 0) begin
        finish_run();
      end
    end

    // m_axis_tready: unknown in reset, a fixed pattern after it
    ready_pattern <= {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
    m_axis_tready <= (rst_n === 1'b1) ? (ready_pattern[0] | ready_pattern[3]) : 1'bx;

    if (cycle - last_progress > WATCHDOG_CYCLES && released_once) begin
      stalled = 1'b1;
      finish_run();
    end
  end

  task automatic finish_run();
    $display("XCHECK %0d cycles checked, %0d records, %0d drain replies, %0d unknown findings",
             checked_cycles, records, drains_seen, findings);
    if (stalled) begin
      $display("XCHECK FAIL watchdog: no transfer for %0d cycles at command %0d", WATCHDOG_CYCLES, index);
    end
    if (drains_seen < DRAINS_WANTED) begin
      $display("XCHECK FAIL only %0d of %0d drain replies arrived", drains_seen, DRAINS_WANTED);
    end
    if (findings != 0) begin
      $display("XCHECK FAIL %0d unknown control outputs after reset", findings);
    end
    if (!stalled && drains_seen >= DRAINS_WANTED && findings == 0) begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

endmodule
