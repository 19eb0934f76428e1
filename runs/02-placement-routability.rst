Global placement without routability mode
=========================================

Made from the RTL of commit 77c3919 with the placement scripts of commit
d6840bb.

The first placement ran ``global_placement`` in routability-driven mode. Its
congestion estimate read 1.56 in the worst 0.5% of tiles, the placer inflated
cells, and it then diverged and fell back to a snapshot::

    [INFO GPL-0101]    Iter: 1127, overflow: 0.194, keep resizer changes at: 1, HPWL: 187221362

Global routing of that placement showed no overflow on any layer, so the
estimate was wrong and the mode was not needed::

    M2              578863        152003           26.26%             0 /  0 /  0
    M3              738672        166705           22.57%             0 /  0 /  0
    M4              568924         90525           15.91%             0 /  0 /  0
    Total          3521689        491542           13.96%             0 /  0 /  0

The mode was turned off, with one site of padding on each side of every cell
and a target density of 0.55 to leave room for the clock tree and hold
buffers.

============================  ======================  =====================
figure                        routability on          routability off
============================  ======================  =====================
global placement              stopped at overflow     converged at
                              0.193, 271 s            iteration 412, 162 s
routed wirelength             349,764 um              344,211 um
func WNS at SS after repair   +113.2 ps               +108.9 ps
============================  ======================  =====================

These figures come from the first netlist. The remaining worst paths (the
parity coder's word select, ``writer_ready`` into the input coder) showed no
floorplan cause, so nothing else was changed.
