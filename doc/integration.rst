Guwahati-SF integration notes
=============================

Guwahati-SF is the snoop filter slice of one DDR5 channel. The accelerator
carries eight of them, one per channel, each placed as the hard block
``guwahati_sf`` between the channel's requesters on its west side and the
channel's memory controller on its east side. The slices share nothing but
the register ring, which runs through them in a chain. The ports, formats and
every outcome at the ports are given in "Guwahati-SF interface". These notes
cover what you need to place the block in the chip.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.111 ns
     - Core clock, enters at the middle of the west edge. The chip's tree
       must be balanced to the mean arrival at the block's registers.
   * - ``ring_clk``
     - 10 ns
     - Ring clock, asynchronous to ``clk``, shared by the ring nodes of all
       slices. Also the shift clock of the ring node's scan chain.

In scan shift both clocks run at 10 ns with ``scan_en`` high.

Every port is registered inside the block, and no path runs from an input to
an output. The block's budgets count from the mean clock arrival at its
registers, so the chip's budgets at the boundary are the external delays
below, with the port registers clocked within 30 ps of that mean.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Input delay
     - Output delay
   * - west requests, BIRsp, ``bisnp_ready``
     - 450 ps
     - \
   * - west readies and BISnp
     - \
     - 500 ps
   * - east results and their readies
     - 600 ps
     - 600 ps
   * - ring ports, and every port in scan shift
     - 4 ns
     - 4 ns

The minimum external delay is zero. The block was timed with each input
driven by BUFx4_ASAP7_75t_L and each output loaded with 4 fF.

Resets and their order
----------------------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are
asynchronous inputs, synchronized inside the block, so both clocks must run
during a reset.

1. At power-up, hold both resets low together for at least 4 ``ring_clk``
   cycles with both clocks running. Release them in either order.
2. Wait for ``hreq_ready`` and ``dreq_ready``. The core clears its memories
   for 256 ``clk`` cycles after its reset ends.
3. A core reset alone must be at least 4 ``clk`` cycles long. Use it only as
   part of the system's reset of that channel's coherence, in which every
   host drops the lines of the channel, because the cleared filter no longer
   knows them.
4. A ring reset alone must be at least 4 ``ring_clk`` cycles long. Reset
   every ring node of a chain and the ring master together, because a frame
   cut off in one node would be misread by the next.

Register accesses to a slice whose core is in reset or init get status 1.
Read STATUS to see whether a core reset has happened since the last read.

Contracts
---------

The slice depends on its neighbours for progress and for ordering. The rules
are given in full in "Guwahati-SF interface", section "Contracts". In short:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Neighbour
     - Must
   * - host link (``hreq``, ``bisnp``, ``birsp``)
     - keep at most 8 non-release requests outstanding and one per host and
       line, answer a BISnp only after its reads to the sector have ended and
       its write backs have their results, and never hold ``bisnp_ready`` low
       while waiting for a result or a request port
   * - device fabric (``dreq``)
     - only the valid and ready handshake
   * - memory controller (``res0``, ``res1``)
     - perform one line's accesses in the order in which their results
       transfer across both ports, make no access for a result with retry or
       an error flag, and never make one port's ready wait for the other
       port

A result with the uncorrectable error flag means that the filter has lost
track of that sector. Treat it as fatal for the sector, and reset the
channel's coherence.

Register ring
-------------

Connect ``ring_out_*`` of one slice to ``ring_in_*`` of the next, and the
last back to the ring master. A request frame with hop count n reaches the
(n + 1)th node after the master. Frames are forwarded whole and in order.

Pin order
---------

Pins use M4 and M6, alternately, and buses run from their highest bit in the
north to bit 0 in the south.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - From north to south
   * - west
     - ``hreq_*`` and ``birsp_*``, then in the middle ``ring_in_*``,
       ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ``scan_en``,
       ``ring_scan_in`` and ``scan_in``, then ``bisnp_*`` and ``dreq_*``
   * - east
     - ``res0_*``, then in the middle ``ring_out_*``, ``ring_scan_out`` and
       ``scan_out``, then ``res1_*``

The pin order file gives every pin with its edge, layer, position along the
edge and y coordinate. It is written by the pin placement step and handed
over with the views, and it is the reference where this table and the file
differ.

Power
-----

The block's supply pins are its M9 straps (VDD and VSS, 1.6 um wide at a
10 um pitch). Signals stay on M1 to M7 and M8 and M9 carry the block's power,
so the chip cannot route its own signals over the block.
The block meets a static IR drop of 2% per rail with the current fed at the
bump sites named in its sign-off configuration and 3 mW for each macro. The
drop of the chip's package and top grid comes on top of that.

Scan
----

The block has 16 scan chains on ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``) and one on ``ring_clk`` (``ring_scan_in`` to
``ring_scan_out``). Shift with ``scan_en`` high at 100 MHz. The chains invert,
because the kit's scan flop has only an inverted output.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - final layout, with each macro as a black box of its LEF pins, since
       the kit gives fakeram_256x64 no layout
   * - LEF
     - abstract with pins on M4 and M6 and supply pins on M9
   * - Liberty
     - one view per corner (SS and FF), each written in a session of its
       own from constraints without port drivers
   * - netlist
     - final Verilog netlist with scan inserted
   * - SPEF
     - parasitics of the final layout, one file per corner
   * - SDC
     - constraints of the func and shift modes
   * - pin order
     - every pin with edge, layer and position
   * - macro IR figures
     - worst drop at each macro's supply pins
   * - latency histogram
     - from the sustained workload run, as CSV and as a reStructuredText
       list-table for these notes

``make handoff`` writes the first seven under ``build/handoff``, and
``make signoff`` writes the macro IR figures and the latency histogram beside
the sign-off report in ``build/signoff/full``. The views of run R4 (commit
efa0933) were built this way; none is committed, since make rebuilds them.
You can also write the histogram table from any workload log with
``scripts/latency_histogram.py --log LOG --rst FILE``, where ``--fold 16``
puts all latencies of 16 cycles and more into one row. The script fails when
an uncontended request took more than 7 cycles or fewer than 1,000 requests
were uncontended.

Estimates
---------

The macro has a typical view only, so every figure on a path through a macro
is an estimate. This includes the macro access and setup at SS, the read
stage margin, the macro clock's early arrival and the hold margins at the
macro, and the macro's share of power and IR drop. The outline is the one
proposed for freeze in the specification's outline section, fixed only at
RTL freeze. The sustained
throughput of 1.80 lookups per cycle is derived from stated event rates, and
the measured figure comes from the sustained workload run.
