Flat timing across the levels and the clock tree report
=======================================================

The top's own sign-off times the partitions through their Liberty views, and
each partition is timed alone against port budgets. Neither sees a path from a
flip-flop in one level to a flip-flop in another with both ends laid out. Flat
timing reads the routed netlist and parasitics of every level at once, with
each partition copy's parasitics under its instance (u_combine, u_bank0 to
u_bank3), and times the top's constraints in each mode, one corner a session.
The clock tree report reads the same files and gives the clock arrival at every
register, SRAM and partition clock pin.

Both ran on copies of the final files of 2026-12-23, 00:24 to 00:39 UTC
(``gje_top.v`` c072362d, ``gje_combine.v`` 2cd2714a, ``gje_bank.v`` 4f3e5042, and
their parasitics 70b15910, 7dea98dc and 634d61c4, by sha256 prefix)::

  make flat-timing BUILD=<copy of build> THREADS=4
  make clock-report LEVEL=gje_bank BUILD=<copy of build> THREADS=4   (and gje_combine, gje_top)

The four flat sessions took 57 s together, and one of them 2.1 GB. The top's
clock report took 20 s, a partition's 3 to 5 s. Each partition was also timed
alone by the same script, outside make (LEVEL=gje_bank or gje_combine, no
partitions), for the comparison below.

Flat timing
-----------

All 205,428 nets that the six parasitics files hold were annotated. The 141
drivers without parasitics drive nothing (unused SRAM output bits and adder
carries). Every mode and corner passed::

  flat func  fast setup +108.9 ps (TNS +0.0, 0 ends)  hold +0.9 ps (TNS +0.0, 0 ends)  PASS
  flat func  slow setup +0.0 ps (TNS +0.0, 0 ends)  hold +17.8 ps (TNS +0.0, 0 ends)  PASS
  flat shift fast setup +4692.4 ps (TNS +0.0, 0 ends)  hold +0.9 ps (TNS +0.0, 0 ends)  PASS
  flat shift slow setup +4501.4 ps (TNS +0.0, 0 ends)  hold +17.8 ps (TNS +0.0, 0 ends)  PASS

The zero setup slack at SS belongs to the lock-up latches that take the scan
outputs of u_combine and u_bank1, which borrow time. The report therefore lists latch ends
apart from flip-flop ends. At the flip-flops, the worst slack of the paths
that cross a level boundary in mode func is:

.. list-table:: Worst slack of paths between levels, func (ps)
   :header-rows: 1

   * - start to end
     - setup, SS
     - hold, FF
   * - gje_top to u_combine
     - +133.6
     - +28.3
   * - gje_top to u_bank0 .. u_bank3
     - +47.7
     - +18.6
   * - u_combine to gje_top
     - +73.5
     - +50.6
   * - u_bank0 .. u_bank3 to gje_top
     - +71.6
     - +45.1

The least margin is hold from the top into u_bank1 (18.6 ps at FF). The worst
hold of the whole flat design is 0.9 ps at FF, on a scan path inside the top's
result buffer (``g_band[2].u_result_buffer``). Paths inside a partition came
out as they do when the partition is timed alone:

.. list-table:: A partition's own paths, alone and in the flat top, func (ps)
   :header-rows: 1

   * - level
     - setup SS alone
     - setup SS flat
     - hold FF alone
     - hold FF flat
   * - gje_bank
     - +16.2
     - +21.6
     - +10.2
     - +10.2
   * - gje_combine
     - +14.7
     - +14.8
     - +3.6
     - +3.6

Alone, the bank's worst setup path starts at an input port, which the flat
design replaces by the top's driver. Read flat, the constraints' port budgets
count from the mean arrival at the registers of every level (530.7 ps at SS)
instead of the top's own (509.8 ps), so the port paths are judged by the top's
own sign-off, not here.

Clock tree report
-----------------

.. list-table:: Clock arrival at the registers, from the clk port (ps)
   :header-rows: 1

   * - level
     - corner
     - registers
     - min
     - mean
     - max
     - skew
   * - gje_bank
     - SS
     - 3,271
     - 247.9
     - 265.5
     - 289.9
     - 42.0
   * - gje_bank
     - FF
     - 3,271
     - 130.2
     - 142.7
     - 156.8
     - 26.6
   * - gje_combine
     - SS
     - 17,785
     - 293.0
     - 306.6
     - 319.0
     - 26.0
   * - gje_combine
     - FF
     - 17,785
     - 155.7
     - 166.8
     - 177.6
     - 21.9
   * - gje_top (own)
     - SS
     - 12,199
     - 475.3
     - 509.8
     - 555.2
     - 80.0
   * - gje_top (own)
     - FF
     - 12,199
     - 250.6
     - 277.5
     - 318.8
     - 68.3

The 850 port registers of the top spread from 475.3 to 505.9 ps at SS and from
250.6 to 276.7 ps at FF. In the flat tree the partitions' registers are later
than the top's own by 3.3 ps (u_bank2) to 39.3 ps (u_combine) at SS, and by 5.5
to 21.6 ps at FF. The clock reaches the partitions' clk pins at 264 to 283 ps at
SS, and their own trees add 246 ps (banks) and 285 ps (u_combine). Alone, with
the partition's constraints driving clk from a BUFx4, the same trees read 18 to
22 ps more.

SRAM clock pins lead the mean of the flip-flops that feed them by 10.1 to
51.8 ps in a bank and 7.9 to 33.9 ps in u_combine at SS, and by 7.2 to 31.5 and
2.4 to 23.1 ps at FF. The specification plans about 40 ps. Against the earliest
flip-flop that feeds it, an SRAM is behind by up to 5.9 ps in 3 of the bank's
33 SRAMs at SS and 8 at FF, and by up to 1.6 ps in 2 of u_combine's 16 at FF.
No hold check of either partition fails, those SRAM inputs included. These
figures rest on the typical-only SRAM views and are estimates.

The specification states no limit on skew or insertion delay, so none of these
figures is judged. The script fails on a clock pin that the clock does not
reach, and judges limits given as ``CLOCK_SKEW_LIMIT``, ``CLOCK_INSERTION_LIMIT``
and ``SRAM_LEAD_LIMIT`` (ps, the last against the earliest feeding flip-flop).

Failing inputs
--------------

Each check was run once on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - top constraints with a 700 ps period in func (``TIMING_SDC=``)
     - func SS setup -131.5 ps, TNS -287,024.8 ps, 6,710 ends, FAIL (make exits 2);
       the timer's own TNS read -287,024.6 ps
   * - the same, with a ``flat_timing`` row in a copy of signoff/pending
     - ``OPEN (pending flat_timing)``, exit 0
   * - gje_bank's parasitics removed
     - all four flat sessions fail on the missing file
   * - three nets of gje_bank's parasitics renamed
     - flat: 12 loaded drivers without parasitics (four copies), more than 5, FAIL.
       Alone, the timer matched the renamed nets by their pins and the bank passed
   * - six nets cut from gje_bank's parasitics
     - clock report of gje_bank: 6 loaded drivers without parasitics, FAIL
   * - one accumulator SRAM's rclk and wclk tied to 0 in a copy of gje_bank.v
     - ``FAIL: 2 clock pins without an arrival``, at both corners
   * - ``CLOCK_SKEW_LIMIT=30 CLOCK_INSERTION_LIMIT=280 SRAM_LEAD_LIMIT=0`` on gje_bank
     - SS: skew 42.0 over 30, insertion 289.9 over 280, SRAM lead -5.9 under 0;
       FF: SRAM lead -4.0 under 0. With 50, 300 and -10 both corners passed
   * - ``CLOCK_SKEW_LIMIT=abc``
     - both sessions stop on the value

Not run
-------

The typical corner was not timed. The clock report ran in mode func only; shift
uses the same tree. The SRAMs' lead is not measured at the top, where the
partitions' reports give it. No sign-off slack run was made on these files for
comparison.

Run on the signed-off layouts
-----------------------------

``make flat-timing THREADS=4`` on the layouts of the last sign-off runs
(2026-12-23-signoff: partitions with the SRAM clock step of
2026-12-23-sram-clock-lead, the top with its ECO stage of 2026-12-23-top-eco)::

  flat func  fast setup +148.1 ps (TNS +0.0, 0 ends)  hold +3.9 ps (TNS +0.0, 0 ends)  PASS
  flat func  slow setup -6.6 ps (TNS -9.7, 3 ends)  hold +21.0 ps (TNS +0.0, 0 ends)  OPEN (pending flat_timing_func_slow)
  flat shift fast setup +4731.6 ps (TNS +0.0, 0 ends)  hold +3.9 ps (TNS +0.0, 0 ends)  PASS
  flat shift slow setup +4526.1 ps (TNS +0.0, 0 ends)  hold +21.0 ps (TNS +0.0, 0 ends)  PASS

The three ends that miss are bits of ``g_band[0].u_north_band.u_xbar_data.q``,
fed from ``u_combine``'s victim registers. The worst path holds three hold
buffers (HB3, HB2, HB3: 227 ps at SS) that the top's route stage put in while
timed by the partitions' fast views, where flat timing gives those paths
+117.2 ps of hold at FF (the least over all 270 ends from u_combine into the
top). The top's own sign-off, timed by the views, passes. The miss stands in
``signoff/pending`` as ``flat_timing_func_slow``; the fix is to take those
buffers out again, by an ECO timed flat, which is not written yet. Hold at FF is
+3.9 ps, inside u_combine.

Run on the top laid out again
-----------------------------

After the top's CTS and route stages stopped repairing hold on estimated wires
(2026-12-23-top-hold-at-eco), ``make flat-timing THREADS=4`` on the new final
files (``gje_top.v`` 51ec81d2; the partitions' files of the same ``make
layout-all``) passed every mode and corner::

  flat func  fast setup +129.1 ps (TNS +0.0, 0 ends)  hold +3.9 ps (TNS +0.0, 0 ends)  PASS
  flat func  slow setup +0.0 ps (TNS +0.0, 0 ends)  hold +21.0 ps (TNS +0.0, 0 ends)  PASS
  flat shift fast setup +4712.6 ps (TNS +0.0, 0 ends)  hold +3.9 ps (TNS +0.0, 0 ends)  PASS
  flat shift slow setup +4509.9 ps (TNS +0.0, 0 ends)  hold +21.0 ps (TNS +0.0, 0 ends)  PASS

The worst flip-flop end at SS is +16.4 ps inside the top, and the worst from
u_combine into the top +37.3 ps. The pending row ``flat_timing_func_slow`` is
taken off.
