// Top stream ports at the interface's widths, bound into gje_top

module gje_port_widths #(
  parameter int S_TDATA = 0,
  parameter int S_TKEEP = 0,
  parameter int S_TUSER = 0,
  parameter int M_TDATA = 0,
  parameter int M_TUSER = 0
) ();

  // m_axis_tdata keeps 288 bits at every COLUMNS, with the columns above COLUMNS
  // at zero. A narrower port still passes in a two-state simulator, whose
  // undriven bits read zero, so the widths are compared here.
  function automatic int wrong(string port, int width, int wanted);
    if (width == wanted) begin
      return 0;
    end
    $display("ERROR: %s is %0d bits, the interface gives %0d", port, width, wanted);
    return 1;
  endfunction

  initial begin
    int errors;
    errors = wrong("s_axis_tdata", S_TDATA, 256)
           + wrong("s_axis_tkeep", S_TKEEP, 32)
           + wrong("s_axis_tuser", S_TUSER, 8)
           + wrong("m_axis_tdata", M_TDATA, 288)
           + wrong("m_axis_tuser", M_TUSER, 4);
    if (errors != 0) begin
      $fatal(1, "gje_port_widths: %0d top ports at the wrong width", errors);
    end
  end

endmodule

bind gje_top gje_port_widths #(
  .S_TDATA($bits(s_axis_tdata)),
  .S_TKEEP($bits(s_axis_tkeep)),
  .S_TUSER($bits(s_axis_tuser)),
  .M_TDATA($bits(m_axis_tdata)),
  .M_TUSER($bits(m_axis_tuser))
) u_port_widths ();
