gje_combine, first synthesis
============================

The combining partition was synthesized at full size (``COLUMNS = 4``) with ``make
synth LEVEL=gje_combine THREADS=2``, with the same settings as the bank: SS corner,
RVT first with LVT and SLVT allowed, registers kept by name and polarity, the SDC in
the functional mode (833 ps).

======= ============================== ======== ======= ============= ================== ==========
Run     RTL                            Cells    Flops   Area (um2)    Of it macros (um2) Estimate
======= ============================== ======== ======= ============= ================== ==========
first   commit 70a6bac                 35,313   13,765  9,428.4       3,745.3            0 ps
later   working tree at 63822a9        36,494   14,129  9,615.9       3,745.3            +1 ps
last    working tree at ba12202        43,652   17,785  10,968.9      3,745.3            0 ps
======= ============================== ======== ======= ============= ================== ==========

"Estimate" is the synthesis tool's slack at 833 ps on its own layout estimate.

The last RTL registers the grant at the pin and gives each victim queue three
places, which added 3,648 flops. The layout records of this date use that netlist.

The plan expected about 50,000 cells. Synthesis gives about 43,700, and the flops
are what the storage needs: the victim queues alone hold 4 slices x 4 banks x 3
entries x 224 bits = 10,752 flops, and the tuple FIFOs, the 64 valid flops and bank
tags per slice, the S0 to S2 stages and the boundary registers make up most of the
rest. With four banks of about 13,100 cells, the two partitions come to about 96,200
synthesized cells against the plan's 122,000. The planned size is to be corrected,
not padded.

No equivalence check was run on these netlists here, and the estimate rests on the
SRAMs' typical-only views.
