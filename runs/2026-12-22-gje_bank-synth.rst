gje_bank, first synthesis
=========================

The join bank was synthesized at full size (``COLUMNS = 4``) with ``make synth
LEVEL=gje_bank THREADS=4`` at the SS corner, RVT first with LVT and SLVT allowed,
registers kept by name and polarity, and the SDC in the functional mode (833 ps).
These counts are the ones that the plan's size and ``COLUMNS`` are checked against.

======= ============================== ======== ====== ============= ================== ==========
Run     RTL                            Cells    Flops  Area (um2)    Of it macros (um2) Estimate
======= ============================== ======== ====== ============= ================== ==========
first   commit 5d06d62                 13,579   3,049  11,926.7      10,394.5           +3 ps
later   working tree at 63822a9        13,125   3,271  11,938.4      10,394.5           +1 ps
last    working tree at cd609f9        13,134   3,271  11,933.9      10,394.5           +3 ps
======= ============================== ======== ====== ============= ================== ==========

"Estimate" is the synthesis tool's slack at 833 ps on its own layout estimate, not a
layout figure. The later RTL added the two-step valid lookup and the column copies of
the read selects (222 more flops); the last one loads the input registers every cycle
without a clock gate. The layout records of this date use the last netlist. SLVT
cells were 6.9% of the first netlists of both partitions together.

The plan expected about 18,000 cells a bank. Synthesis gives about 13,100, of which
3,271 are flops (1,024 valid flops, the victim input register of 224 bits, the B0 to
B4 stages of four columns and the result register of 288 bits). Neither the RTL nor
``COLUMNS`` was changed for this; the planned size is to be corrected from these
figures. The macro area is fixed by 32 register files of 8.36 x 33.6 um and one key
RAM of 16.72 x 84 um.

No equivalence check was run on these netlists here, and the estimate rests on the
SRAMs' typical-only views.
