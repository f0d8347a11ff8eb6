Four-state reset check
======================

The specification asks for a short four-state simulation in which no control
output is unknown after reset. We wrote it as a bench of its own
(``tb/gje_reset_tb.sv``), run by ``make reset-xcheck`` (``tools/reset.mk``) in
the simulator with every register and memory starting at X. The bench holds all
inputs unknown for four cycles, applies the minimum reset of 16 cycles with the
input stream idle and its data unknown, runs a query to its drain, cuts a second
query with a reset while tuples are in flight, and runs a third query to its
drain. From the second edge of the first reset it checks ``s_axis_tready`` and
``m_axis_tvalid`` (and ``m_axis_tuser`` and ``m_axis_tlast`` while
``m_axis_tvalid`` is high). From the end of that reset it also checks the
handshake and status pins of all five partitions, read by port name, so the
same bench runs on the RTL and on the routed netlists. The testbench notes list
every pin.

Both views were run. The netlist view is ``build/gje_top/final/gje_top.v`` with
the routed netlists of both partitions (sha256 prefixes c072362d004a,
4f3e50422beb and 2cd2714ab91e, copied at 00:34 today), the project's memory
models and the kit's cell models with their timing switched off. Together that
is 191,406 cells (55,422 at the top, 18,779 in each bank and 60,868 in
u_combine), and the simulator builds and runs it in about 3.5 s, against about
1 s for the RTL.

Failing runs
------------

We broke each view once in a copy outside the repository.

The RTL copy lost the reset of ``hold_count`` in ``gje_output_stage``. The
output stays unknown from the first cycle after reset, the phase control's own
assertions fire on the unknown state, and nothing leaves the engine::

  XCHECK unknown at cycle 22: s_axis_tready 0 m_axis_tvalid x
  XCHECK unknown at cycle 23: s_axis_tready 0 m_axis_tvalid x
  FAIL reset-xcheck-rtl: watchdog: no transfer for 20000 cycles at command 3;
    only 0 of 2 drain replies arrived; 20009 unknown control outputs after reset;
    25074 error lines from the simulator (the assertion at gje_phase_control.sv:584)

The netlist copy had the D pin of the ``m_axis_tvalid`` flop at the top tied to
its own QN, so that the flop keeps the unknown it starts with::

  XCHECK unknown at cycle 6: s_axis_tready 0 m_axis_tvalid x
  FAIL reset-xcheck-netlist: watchdog: no transfer for 20000 cycles at command 23;
    only 0 of 2 drain replies arrived; 120097 unknown control outputs after reset

Passing runs
------------

With the bench of commit f1ba25b, on the RTL of commit d2b2783 (unchanged since)
and on the routed netlists above::

  PASS reset-xcheck-rtl: 2706 cycles checked, 30 records, 2 drain replies
  PASS reset-xcheck-netlist: 2706 cycles checked, 30 records, 2 drain replies

.. list-table::
   :header-rows: 1

   * - view
     - broken copy
     - as committed
   * - RTL
     - fail, 20,009 unknown findings, watchdog
     - pass, 0 unknown findings in 2,706 cycles
   * - routed netlists
     - fail, 120,097 unknown findings, watchdog
     - pass, 0 unknown findings in 2,706 cycles

What is not checked
-------------------

``m_axis_tuser`` and ``m_axis_tlast`` are checked only while ``m_axis_tvalid``
is high. A run of the same bench without that condition passes on the RTL but
finds them unknown on the netlist in 27 cycles, from reset until the first
record. They come from the output record register, which has no reset, and
AXI4-Stream gives them no meaning while TVALID is low. If the integration needs
them known at all times, that register needs a reset, which is an RTL change.

The RTL view can hide an unknown, because an ``if`` on an unknown condition
takes its ``else`` branch in the simulator. The netlist view does not have
that freedom and is the one to trust. Both views are zero delay, so a glitch or
a timing fault is outside this check. ``scan_out`` is not checked, and the
scan path runs only with ``scan_en`` low. The check uses one input sequence and
one ``m_axis_tready`` pattern, and it is not part of CI.
