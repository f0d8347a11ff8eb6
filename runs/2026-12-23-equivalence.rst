Equivalence of every level with the RTL
=======================================

Each level's synthesis netlist and its final routed netlist (scan stitched, clock
tree, repair and hold buffers in, fill, decap and tap cells left out) were proved
equal to the RTL with ``make equiv-all THREADS=4``, on RTL and macro models as of
commit d2b2783. The reference is written from the RTL
by synthesis' reference writer, one flat module of word-level cells, and is
compared against a copy of the netlist. The claim is sequential: from any
power-up state of the netlist, some power-up state of the RTL gives the same
values, cycle for cycle, at every output and every black-box pin. Registers are
not paired one to one, so names may change.

The setup is the same at every level:

- ``scan_en`` is held at 0, so every scan flop acts as a plain flop and every
  clock gate's test enable is off.
- ``scan_out`` is taken off the reference and off the netlist copy.
- SRAMs are black boxes, compared at their pins (33 in a bank, 16 in the
  combining partition).
- At the top, u_combine and u_bank0 to u_bank3 are black boxes compared at
  their pins, and each partition is proved on its own. The partitions'
  ``scan_in`` pins are taken off both sides too, because in the netlist they are
  fed by the top's chains through lock-up latches and so are scan outputs of the
  top.
- The synthesis stages of the level guide the search.

Results
-------

Times are the checker's wall time at 4 threads. The whole set, with the
references, took 66 s of wall time and at most 1.4 GB. The sums are the first 12
hex digits of each netlist's sha256.

=========== ========= ====== ======== ============
level       netlist   result time (s) netlist sum
=========== ========= ====== ======== ============
gje_bank    synthesis pass   3.6      3b0032e16775
gje_bank    routed    pass   4.4      aa68914e916a
gje_combine synthesis pass   15.0     0d53d5123c67
gje_combine routed    pass   13.3     2cd2714ab91e
gje_top     synthesis pass   6.7      8095a589ac7a
gje_top     routed    pass   7.4      c072362d004a
=========== ========= ====== ======== ============

The routed top netlist was laid out from an earlier top synthesis than the one
above, and both pass against the same RTL. An earlier bank routed netlist
(4f3e50422beb) passed in 4.4 s as well, before the bank was routed again.

Two settings were found by failed runs
--------------------------------------

The first job for the combining partition gave no answer after 911 s. The
synthesis stages name the SRAM boxes without defining them, so the checker
dropped every stage and searched without guidance. The job folder now gets
copies of the stages with the box modules appended (and, at the top, with the
partitions' ``scan_in`` connections taken off as in the netlist). The bank and
the top then pass in seconds.

The slices still gave no answer with the stages in use: the 896 victim data bits
of the boundary register stayed open (60 s and 180 s budgets, exit 2). A victim
queue has three places and reads its head by a two-bit pointer, so the reference
holds x for a pointer value of 3. No reset state reaches it, but a free power-up
does, and there the netlist gives some value that an x of the reference cannot
be proved to match. The combining partition is therefore proved with the
reference's x values taken as don't care. The job script accepts this only where
the reference writer reports such an x, so the setting can't outlive its reason.
With it both slice netlists pass in about 14 s.

A proof from reset instead (``rst_n`` low for 4 cycles, x not relaxed) was tried
on the synthesis netlist and gave no answer in 300 s, so it was not kept.

Bad inputs
----------

In a copy of each routed netlist in scratch, the first ``AND2x2`` instance was
changed to the ``OR2x2`` of the same threshold flavour, with the same pins, and
the copy was given to ``make equiv LEVEL=... NETLIST=mutant EQ_NETLIST=COPY``.
Every copy failed with a difference, and make exited non-zero.

=========== ============================== ======================================= ========
level       gate changed (original sum)    first difference                        time (s)
=========== ============================== ======================================= ========
gje_bank    ``_16016_`` (4f3e50422beb)     key SRAM write data bit 62              20.1
gje_combine ``_45933_`` (2cd2714ab91e)     slice 1 SRAM 0 read address bit 3       113.2
gje_top     ``_30101_`` (c072362d004a)     u_bank0 ``vic_valid``                   24.6
=========== ============================== ======================================= ========

The run with the slices' x values not relaxed and a 60 s budget ended with no
answer, which make reported as a failure (exit 2), as it does for a missing
netlist or stage folder, a job that can't be written and a time-out. The
checker's own lines for all of these are kept in tools/logs.

What this does not cover
------------------------

- Scan mode. With ``scan_en`` held at 0 nothing is proved about shifting, chain
  order or the lock-up latches, nor that a partition's ``scan_en`` pin is driven
  by ``scan_en`` rather than tied low. Shifting is left to the scan shift
  simulation, which this record does not cover.
- The partitions' ``scan_in`` pins at the top and every ``scan_out`` port.
- The logic inside the partitions at the top level, which their own runs prove.
- Fill, decap and tap cells, which the final netlist leaves out. Their
  connections are a matter for LVS.
- Glitches on clocks and enables. The checker's guard against pulses on clocks
  is a best-effort check and is not a clock-crossing sign-off.
- In the slices, any value that the netlist gives for a victim queue head
  pointer of 3, which no reset state reaches.
