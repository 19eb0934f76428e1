Run 28: release 1.3 from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit c107aab (run 27's flow and
configuration; the later commits change records only) with an empty build
folder and an empty HOME, 18:12 to 19:12 UTC: exit 0, 1 h 0 min 46 s, 20.8 GB
peak (``/usr/bin/time``). 15 cores, NUM_CORES 4 and 12 threads for detailed
routing and the ECO passes; nothing else ran beside it.

Verdict, from ``build/wenc/logs/signoff.log``::

    SIGNOFF OPEN wenc_first_beat (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no locked copy beside it;
in run 27's checkout it passed. ``drc`` failed only its pending row, the
same 20 M1.S.2 gaps as run 27. The figures line equals run 27's (setup at
SS +20.8 ps, hold +8.5 ps, 5,669.4 um2, 287,552 um, 57.32 mW), ECO pass 2
routed in one attempt, and ``final.def`` and ``final.v`` have run 27's md5
(3d7e30cf5d4d5cba74ffaaafc59cec73, a616af4258ae83c11126327024f50992): the
flow rebuilds run 27's layout from the committed files. Every project script
exits 0.
