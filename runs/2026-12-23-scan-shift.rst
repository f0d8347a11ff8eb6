Scan shift through every chain
==============================

The scan shift check (``tb/scan/README.rst``) ran on the final netlists of all
three levels, as written from the routed databases. The netlists were those with
sha256 prefixes ``4f3e50422beb`` (gje_bank), ``2cd2714ab91e`` (gje_combine) and
``c072362d004a`` (gje_top). The Verilator runs and the broken copies used the
check at commit a17f996. The four-state runs were repeated at 6930336, whose
tracer only caches each cell's polarity, and printed the same chains and
verdicts.

Commands: ``make scan-shift LEVEL=gje_bank``, the same for gje_combine and
gje_top (four-state simulation, the default), then ``make scan-shift-all
SCAN_SIM=verilator`` on the same netlists. Each used 4 threads.

Chains
------

Every level traced, with each scan flop on exactly one chain. All flops invert,
and the inverters that hold repair put on the chains come in pairs, so a chain
inverts when its length is odd. At the top every chain passes u_combine and
u_bank0 to u_bank3 in this order, with six lock-up latches and the one plain
flop at ``scan_out``.

=========== ============ ============== ================= ================= =============
level       chain length scan flops on  scan flops in     inverted chains   latches, plain
            (cycles)     chains         the level                           flops per chain
=========== ============ ============== ================= ================= =============
gje_bank    408 to 409   3,271          3,271             1 to 7            0, 0
gje_combine 2,223 to     17,785         17,785            0 to 6            0, 0
            2,224
gje_top     5,379 to     43,060         43,060 (12,191    0 and 7           6, 1
            5,385                       own, banks x 4)
=========== ============ ============== ================= ================= =============

The top's rows, as printed::

  chain  length   scan stage latch buffers inverters inverted  path
      0    5379   5378     1     6    2910        44      yes  gje_top 1523 > u_combine 2223 > u_bank0 408 > u_bank1 408 > u_bank2 408 > u_bank3 408 > gje_top 1
      1    5384   5383     1     6    3568        32       no  gje_top 1524 > u_combine 2223 > u_bank0 409 > u_bank1 409 > u_bank2 409 > u_bank3 409 > gje_top 1
      7    5385   5384     1     6    3499       262      yes  gje_top 1524 > u_combine 2224 > u_bank0 409 > u_bank1 409 > u_bank2 409 > u_bank3 409 > gje_top 1
  scan flops on chains 43060, in the level 43060 (12191 own)

Chains 2 to 6 match chain 1 except in buffers and inverters. The scan_en trace
found every SE pin and every clock gate's test pin driven without inversion.

Shift and capture
-----------------

================ ============= ============ ============== ================== ==================
level            shifts        bits checked wrong bits     captured bits that four-state run,
                                                           differ from shift  Verilator build
================ ============= ============ ============== ================== ==================
gje_bank         1,812         7,970        0              1,241 of 3,271     9 s, 32 s
gje_combine      9,072         37,022       0              2,235 of 17,785    17 s, 132 s
gje_top          21,716        87,608       0              8,233 of 43,068    34 s, 333 s
================ ============= ============ ============== ================== ==================

The four-state times are the whole make target at 6930336, trace included. The Verilator
figure is its build alone, as its log gives it. Both
simulators passed every level. They agree on the captured bits of the partitions.
At the top they differ by 4 (8,229 in Verilator), because the SRAMs start random
in Verilator and unknown in the four-state run, and the capture takes some of
their read data. A Verilator build of the top takes longer than a level's
3 minutes, so the make target runs the four-state simulator unless told
otherwise.

Seen to fail
------------

``make scan-shift-broken LEVEL=gje_bank`` and the same for gje_top break one scan
flop in a copy of the level's own netlist (the flop in the middle of the fourth
eighth of the netlist's scan flops) and pass only because every copy fails::

  scan chains: build/scan/gje_bank-si-low-own/broken.v has fifo_entry[1].key[21]$_DFF_P_.SI tied low (was _01118_)
  scan chains: FAIL: gje_bank chain 7: net _01118_ reaches nothing
  FAIL scan-shift gje_bank: chains do not trace (exit 1)

  SCAN chain 7: length 409, inverted 1, 996 bits checked, 259 wrong
  FAIL scan-shift gje_bank: SCAN FAIL gje_bank: 259 errors (log build/scan/gje_bank-si-low-intact/sim.log)

  scan chains: build/scan/gje_bank-clock-low-own/broken.v has fifo_entry[1].key[21]$_DFF_P_.CLK tied low (was _05455_)
  SCAN MISMATCH chain 7 after 409 shifts: scan_out x, expected 1 (bit 0 in)
  FAIL scan-shift gje_bank: SCAN FAIL gje_bank: 996 errors (log build/scan/gje_bank-clock-low-own/sim.log)

At the top the broken flop was ``g_band[2].u_north_band.u_port_data.q[72]`` on
chain 7. The trace stopped at its SI net, and the two simulated copies gave 8,216
and 10,948 wrong bits of 10,948 on chain 7, with every other chain right. The
same bank run with ``SCAN_SIM=verilator`` failed the same way (259 wrong bits with
the intact table). A missing netlist, an unknown level and a 3 s time-out on
gje_combine each ended the target with FAIL.

The trace's other two checks were seen to fail by hand. With the partition order
given as u_combine, u_bank1, u_bank0, u_bank2, u_bank3 the top gave::

  scan chains: FAIL: chain 0 passes u_combine, u_bank0, u_bank1, u_bank2, u_bank3, not u_combine, u_bank1, u_bank0, u_bank2, u_bank3

and a copy of the bank's netlist with the first SE pin tied to 1 gave::

  scan chains: gje_bank: b0_key[0]$_DFF_P_ (SDFHx1_ASAP7_75t_R) not driven by scan_en
  scan chains: FAIL: 1 scan enable faults

Not checked
-----------

The simulation has no delays, so shift timing and the lock-up latches' hold
margin are left to sign-off timing in the shift mode, which this run did not
read. Expected lengths come from the same netlist, so the check does not tell
whether the stitch followed the planned order inside a level. Chain balance is
not checked, though every level's chains differ by at most 1 inside a partition
and 6 at the top. The captured values are not judged.
