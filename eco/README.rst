Functional ECO of release 1.2.1
===============================

This folder holds the change that turns the frozen design (release 1.1, built
from ``rtl/`` by the flow) into release 1.2.1. The frozen design's RTL and
scripts stay as they are. ``make eco-all`` applies both patches to copies under
``build/eco/src``, synthesizes the patched RTL, finds the cells that the change
needs and adds them to the frozen design's routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``rtl.patch``
     - RTL change, applied with ``patch -p1`` to a copy of ``rtl/``
   * - ``bench.patch``
     - testbench change, applied with ``patch -p1`` to a copy of ``tb/``

Reason
------

The interface specifies CONTROL[6] (``inject_region_parity``) in the sections
Parity and Registers, so that the region summary's parity check can be reached
from the ring. Release 1.1 ignores the bit, so no test reached that check
(design review case R7). While the bench step for it was written, the review
cases G1, G5 and G12 showed three places where release 1.1 differs from the
interface. The RTL patch makes four changes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Case
     - Change
   * - R7
     - CONTROL[6] arms a one-shot injection. The next mirror write of a region
       entry has both parity bits flipped, and the armed flag clears.
   * - G1
     - A pass that finds a region entry error writes nothing to its bank
       entry, so a replay no longer applies its recall's effect there.
   * - G5
     - UE_LOG records bank and way as zero for a region entry error.
   * - G12
     - UE_COUNT adds every pass that found a parity error in its cycle, up to
       two, and saturates. The two-bit backlog that wrapped is removed.

The bench patch adds the region entry parity step to ``test=parity``. It fails
on the frozen RTL, which ignores CONTROL[6], and passes on the patched copy.

Sign-off
--------

``signoff/guwahati_sf_eco.toml`` judges the ECO with the same limits as the
frozen design. It names the patched copies through ``build/eco/design.json``,
which ``make eco-sources`` writes, and holds the frozen table and the ECO's own
targets. ``make signoff`` builds and signs off both levels.
