First synthesis of the partitions
=================================

Both partitions were synthesized at full size (``COLUMNS = 4``) with ``make synth``
at the SS corner, RVT first with LVT and SLVT allowed, registers kept by name and
polarity, and the SDC in the functional mode (833 ps). The cell counts are the
figures that the plan's sizes and ``COLUMNS`` are checked against.

Results
-------

The first run read the bank RTL of commit 5d06d62 and the combining RTL of commit
70a6bac. The later run read the working tree at commit 63822a9, after the bank's
two-step valid lookup and the slice changes that followed.

=========== ====== ========= ========= ================= ==================== =========
Level       Run    Cells     Flops     Area (um2)        Of it macros (um2)   Estimate
=========== ====== ========= ========= ================= ==================== =========
gje_bank    first  13,579    3,049     11,926.7          10,394.5             +3 ps
gje_bank    later  13,125    3,271     11,938.4          10,394.5             +1 ps
gje_combine first  35,313    13,765    9,428.4           3,745.3              0 ps
gje_combine later  36,494    14,129    9,615.9           3,745.3              +1 ps
=========== ====== ========= ========= ================= ==================== =========

"Estimate" is the synthesis tool's slack at 833 ps on its own layout estimate, not
a layout figure. SLVT cells were 6.9% of both netlists together in the first run.

Against the plan
----------------

The plan estimated 18,000 cells per bank and 50,000 for the combining partition.
Synthesis gives about 13,100 and 36,500, so the engine's own partitions come to about
89,000 synthesized cells with four banks, against 122,000 planned. The flop counts
are what the storage needs: a bank keeps 1,024 valid flops and its pipeline, and the
combining partition is dominated by the victim queues (four slices, four banks, two
entries of 224 bits each, 7,168 flops) and the tuple FIFOs. We change neither the
RTL nor ``COLUMNS`` for this: the planned size in the specification is to be
corrected from these figures.

The macro area is fixed by the memories: 32 register files of 8.36 x 33.6 um and a
key RAM of 16.72 x 84 um per bank, and 16 register files of 8.36 x 28 um in the
combining partition.

What was not checked
--------------------

No equivalence check was run on these netlists here. The estimate's slack rests on
the typical-only views of the SRAMs, so it is an estimate.
