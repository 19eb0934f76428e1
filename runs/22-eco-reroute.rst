Run 22: the ECO pass that stopped with DRT-1231, run again with the pin's net rerouted
=====================================================================================

ECO pass 2 (FF, func) of run 21 was run alone, twice, on run 21's database
after pass 1 (``build/wenc/eco/1-slow-func.odb`` of that build, an unchanged
copy of the fill database), 12 threads each. Both runs repaired the same
three hold misses as run 21, on the scan inputs ``scan_in[7]`` and
``scan_in[11]`` and one internal scan input, worst -0.3 ps at
``u_interleaver.parity_write_data[22]/SI``, with three ``HB4xp67`` placed
at (81.1, 126.1), (117.0, 39.7) and (101.7, 118.0) um. The flop whose D pin
stopped the router, ``u_interleaver.info_write_data[18]``, stands at
(160.4, 82.9) um, 61 um from the nearest of them, and its D net
``u_interleaver.combined[18]`` is none of the six touched nets. The router
reaches it in its third iteration (iteration 2), the first that rips up
wide regions; the 280 to 298 markers that iterations 0 to 2 report at the
start of every ECO route, run 20's included, are cleared in iteration 3.

1. A second ``detailed_route`` in the same session (10:33 to 11:27 UTC):
   the first call stopped with DRT-1231 on the same pin after 29 minutes;
   the script destroyed the wires of ``u_interleaver.combined[18]`` and
   called the router again. The second call passed the pin, but kept 280
   Metal Spacing markers (M1 and M2, around the clock input cells
   ``clk_pad*`` and other nets against VSS) through all ten iterations, so
   the pass failed its marker check. Not used.
2. A new session of the pass with the pin's net listed (11:30 to 11:59 UTC,
   commit b456e03's ``flow/eco.tcl`` with ``ECO_REROUTE_PINS``): seven nets
   rerouted, the router's markers 289, 280, 280, 2, 2 and 0 over its
   iterations, 25.3 minutes; 0 markers, as many as the route stage. After
   the pass, at FF in func (the pass's own extraction): setup +228.7 ps,
   hold +8.0 ps, TNS 0.

Commit b456e03 puts the second form into the flow: on DRT-1231 the pass
appends the pin names to ``build/wenc/eco/<pass>.reroute_pins.txt`` and
fails, and make runs it again, up to four attempts. The cause of the missing
access point inside the router was not found; the mend is the one that the
router's behaviour allows. Run 23 is the clean-checkout build with it.
