Functional ECO of release 1.2.1
===============================

This folder keeps the functional ECO that turned release 1.1's layout into
release 1.2.1. It stands outside the build and CI. The design in ``rtl/`` and
``tb/`` holds both patches' changes and is laid out by the flow from
synthesis, so no step of the build applies them.

The ECO runs at commit bcd4a6f (release 1.2.1), where its scripts stand in
``flow/``, ``scripts/`` and ``signoff/`` and ``rtl/`` holds release 1.1.
There, ``make eco-all`` builds the ECO layout from a clean checkout, and
``make signoff`` signs off both the frozen design and the ECO.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``rtl.patch``
     - RTL change (CONTROL[6], review cases R7, G1, G5 and G12), for
       ``patch -p1`` on a copy of release 1.1's ``rtl/``
   * - ``bench.patch``
     - region entry parity step of ``test=parity``, for ``patch -p1`` on a
       copy of ``tb/``
   * - ``flow/functional_eco.mk``
     - make rules: patched sources, synthesis, difference, layout,
       equivalence, frozen and function checks, endpoint comparison
   * - ``flow/functional_eco.tcl``
     - the patch on the frozen routed database, repair in the patch's reach,
       incremental routing
   * - ``flow/eco_diff.py``
     - changed endpoints and the cells of the patch, by query
   * - ``flow/eco_design.py``
     - design file of the patched sources
   * - ``flow/eco_chains.py``, ``flow/eco_left_registers.py``,
       ``flow/eco_open_pin.py``, ``flow/eco_picture.py``
     - scan chains through the patch, the paired netlist for equivalence,
       the bad inputs of the proof, and the ECO picture
   * - ``scripts/compare_endpoints.py``
     - endpoint slacks of the frozen design and the ECO
   * - ``signoff/guwahati_sf_eco.toml``
     - the ECO's sign-off configuration, with the frozen table and its own
       targets

The reasons for the change, its runs and its sign-off are recorded in the
release record of 1.2.1 and in the runs E1 to E3.
