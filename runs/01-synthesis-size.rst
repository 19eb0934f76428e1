Synthesis size and the choice of K
==================================

The K = 4 and K = 16 counts were made from the RTL of commit 77c3919, the
K = 8 count of 38,529 cells from commit 00f78c1.

The first synthesis of the full RTL was run at each legal value of
``INFO_BITS_PER_CYCLE`` with ``flow/synth.tcl`` (Yosys with read_slang, clock
gates inferred with ``ICGx1``, ABC mapped at WC against the period, SLVT kept
out of mapping). The K = 4 and K = 16 runs used copies of the RTL with only
the package changed.

=====  ======  ================  ==========  ==================================
K      cells   without buffers   area um2    worst setup, synthesized netlist
=====  ======  ================  ==========  ==================================
4      29,003  26,872            3,756       +321.4 ps
8      38,771  35,154            4,873       +312.7 ps
16     57,554  51,980            7,102       +312.7 ps
=====  ======  ================  ==========  ==================================

The slacks are from OpenSTA on the synthesized netlist with ideal clocks and
no wire parasitics, so they only rank the paths.

K = 8 is 9,200 cells from the planned 48,000 and K = 16 is 9,550 cells from
it, so K stays at 8, which is also the plan's rate of 896 cycles per codeword.
Placement, the clock tree and hold repair add cells on top of the
synthesized count.

K = 16 did not elaborate at first: slang stops unrolling the accumulator loop
(256 x K iterations) at its default limit of 4,000, so ``flow/config.mk``
raises it to 16,384.

An earlier mapping with SLVT allowed gave 5,339 SLVT cells (13.8%) for 16 ps
more slack on the synthesized netlist. SLVT is now kept out of mapping and
left to the clock tree and to repair, where the 25% limit is easier to hold.

The synthesized netlist of the K = 8 run at the commit of this record has
38,882 cells (3,650 buffers), 4,883.7 um2 of standard cells, 4,561 flops and
23 inferred clock gates besides the seven root gates of the RTL.
