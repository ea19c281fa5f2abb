Run 011: the top's power grid in one piece
==========================================

``check_power_grid`` failed on the placed top for both supplies, and listed
every Metal1 rail above the south band as unconnected, with the pads of every
via stack under the TopMetal1 straps::

    [WARNING PSM-0038] Unconnected shape on net VDD at (4.800um, 392.900um) - (1454.400um, 393.340um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The stacks themselves were complete. At a strap crossing in the bank field the
database holds the rail, one via from each layer to the next up to TopMetal1,
and a TopVia2 to a TopMetal2 strap that is one of the 38 shapes of the VDD pin.

Cause
-----

The top's TopMetal1 straps repeat the partitions' pattern, so each lies on a
partition's own strap and pdngen stops it at the partition. The top's metal
therefore falls into pieces that meet only through the partitions' metal: the
south band, each of the three channels, and the bank field with the north band.
Each piece reaches TopMetal2 pin shapes, so it can be fed from outside.

``check_power_grid`` does not follow connectivity from every pin, though. It was
run on the grid alone (all instances removed) with the TopMetal2 pin shapes
cut down to those over the bank field. The south band, which then had no pin
shape, still passed, and the bank field, which kept all of its own, still
failed with the same list. The check follows one connected piece from one start
near the south edge and fails the rest. The same straps moved off the
partitions' own (offset 20 um in place of the symmetric 53.58 um) run the whole
height unbroken, and the check passed.

Fix
---

``flow/top_pdn.tcl`` now carries each TopMetal1 strap across every partition
along the partition's strap of the same net, from the end of one piece to the
start of the next (144 segments, 18 strap positions per net and partition).
The segments lie on metal of the same net and take no track that the top could
use, and they keep the clock lane clear. The grid is then one piece, and the
stage runs ``check_power_grid`` on both nets itself.

=================================  =====================  =====================
                                   before                 after
=================================  =====================  =====================
``check_power_grid`` VDD, VSS      PSM-0069 on both       connected
unconnected Metal1 rails (VDD)     243                    0
unconnected via pads, Metal2-4     3,064 per layer        0
placed top, WNS / TNS (slow)       -0.068 / -0.111 ns     -0.037 / -0.102 ns
=================================  =====================  =====================

The placed timing moved only because the run also took the routed partition's
views in place of the provisional ones.

Not checked here: static IR drop and current density, which the sign-off run
measures on the routed top.
