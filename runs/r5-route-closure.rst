Global route closure on the frozen outline (R5)
===============================================

Run R4 (RTL commit efa0933) left single tracks over the router's reserve in
7 gcells after global routing, and 55 after the repairs on the global routes.
The route stage went on past them because the router judged the design
routable. Run R5 takes the same RTL and frozen outline to GDS with no
congested gcell before or after the repairs, and the route stage again stops
on any congested gcell and on any detailed-routing marker.

Cause
-----

Six of R4's seven gcells form one column at x 93.48 to 94.05 um, between
y 62 and 76 um, and the seventh is at (91.2, 84.4) um. All are horizontal,
on M2 and M4::

    violation type: Horizontal congestion
            comment: capacity:18 usage:19 congestion:1
            bbox = (93.4800, 63.8400) - (94.0500, 64.4100) on Layer -
    M2   558930   124788   22.33%   1 /  0 /  2
    M4   708148   228310   32.24%   1 /  0 /  5
    [INFO GRT-9011] Tightest area (95.8, 58.1) (98.0, 60.4) um: 118% of what detailed routing can fill; 3.6% of the die is above 100%.

The column is the M5 strap pair at x 93.96 um, whose via stacks to the rails
take horizontal tracks on every row, at the mouths of the bank 0 and bank 2
channels. The 155 nets of the report are the recall queue's line and request
registers, the rebuffered select and update nets that fan out from them (10
to 25 pins, spanning 10 to 30 um), and two-pin nets of the AO and OA select
trees. Of the 1,450 nets that cross x 93.96 um between y 58 and 86 um, 812
run from recall queue cells to recall queue cells (cells were given the unit
of their named registers through the nets that they share). The queue's
2,651 registers were placed from the west edge to the bank 1 and bank 3
channels: its control (state, wait chains, generations) at the west end, the
line addresses in the middle, and 848 of the parked requests' bits beyond
x 120 um beside banks 1 and 3, whose replays they feed. Its select and
update logic therefore spans the spine, and the hub where it meets the bank 0
and bank 2 logic at about x 75 to 97 um is where its wires cross the strap
stacks.

Fix
---

Global placement pads each of the recall queue's cells by one site on each
side (``recall_padding`` in the settings). The cells are found by
``flow/unit_cells.py``, which starts from the queue's named registers in the
scan-swapped DEF and gives each unnamed cell the unit of most of the cells
that it shares nets with; it found 14,466 cells of 2,266 um2. The padding
adds 420 um2 to the queue as the placer sees it, so the queue spreads over
more rows and its crossings of each strap column fall apart. Global routing
of R5::

    [INFO GRT-9038] Overflow of the first routes: 4895 tracks on 2183 gcell edges, 1717 edges short of tracks.
    [INFO GRT-9011] Tightest area (90.1, 39.9) (92.3, 42.2) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
    check_route: build/flow/reports/5_1_congestion.rpt: 0 congested gcells
    check_route: build/flow/reports/5_1_congestion_repaired.rpt: 0 congested gcells
    route: 0 router markers
    finish: 0 design rule markers, 0 antenna faults

The slack run on the final DEF (``signoff run --only slack,electrical``)::

    PASS  electrical   13 of 13 items passed, 353 s
    PASS  slack        36 of 36 items passed, 355 s
    figures: period_ns=1.111 setup_slack_ns=0.017569 hold_slack_ns=0.009815

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Placed cells (SLVT share)
     - 61,954 (14.7%)
     - 63,078 (15.3%)
   * - Setup after placement, ideal clocks (ps)
     - +21.3
     - +16.6
   * - Setup and hold after the clock tree (ps)
     - +11.5, +5.6
     - +1.8, +5.5
   * - Overflow of the first routes (tracks)
     - 11,634
     - 4,895
   * - Congested gcells after global routing
     - 7
     - 0
   * - Congested gcells after the repairs
     - 55
     - 0
   * - Tightest area, share of the die above 100%
     - 118%, 3.6%
     - 104%, 0.0%
   * - Hold buffers of the repairs on global routes
     - 2,249
     - 2,476
   * - Setup and hold on the repaired global routes (ps)
     - +8.8, +10.0
     - +1.6, +10.0
   * - Setup and hold after routing, flow's extraction (ps)
     - +6.0, +4.2
     - +10.7, +7.0
   * - Setup and hold of the final database, flow's extraction (ps)
     - +6.0, +10.0
     - +10.6, +10.0
   * - Sign-off setup at SS and hold at FF (ps)
     - +15.2, +9.4 (S3)
     - +17.6, +9.8 (slack run)

Hold is at FF and setup at SS throughout. The padding costs about 1,100
placed cells and 10 ps of setup after the clock tree, which the repairs on
global routes and the routed wires win back.

Worst paths of R5
-----------------

From the slack run's reports, by ``scripts/worst_paths.py``:

.. list-table:: Worst setup paths at SS (func)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Gates
     - Macro
     - Limited by
   * - ``res1_ready``
     - ``u_result.out_data[27]$_DFFE_PP_/D``
     - +17.6
     - 14
     - no
     - port budget 600 ps, logic depth of 14 gates
   * - ``u_bank1.u_way[1]$_DFFE_PP_``
     - ``u_bank1.u_ways[119]$_DFFE_PP_/D``
     - +18.1
     - 41
     - no
     - capture clock 47 ps early, logic depth of 41 gates
   * - ``res1_ready``
     - ``u_result.out_data[26]$_DFFE_PP_/D``
     - +19.2
     - 14
     - no
     - port budget 600 ps, logic depth of 14 gates
   * - ``res1_ready``
     - ``u_result.out_data[48]$_DFFE_PP_/D``
     - +21.7
     - 14
     - no
     - port budget 600 ps, logic depth of 14 gates
   * - ``u_bank1.u_way[1]$_DFFE_PP_``
     - ``u_bank1.u_ways[89]$_DFFE_PP_/D``
     - +21.9
     - 40
     - no
     - capture clock 47 ps early, logic depth of 40 gates

.. list-table:: Worst hold paths at FF (func)
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Gates
     - Macro
     - Limited by
   * - ``u_result.slot_data[0][3][63]$_DFFE_PP_``
     - ``u_result.slot_data[0][7][68]$_DFFE_PP_/SI``
     - +9.8
     - 0
     - no
     - capture clock 27 ps late, scan hop, short path of 0 gates
   * - ``u_bank2.d_ways[42]$_DFFE_PP_``
     - ``u_bank2.u_ways[58]$_DFFE_PP_/SI``
     - +10.0
     - 0
     - no
     - capture clock 28 ps late, scan hop, short path of 0 gates
   * - ``u_recall.request[7][95]$_DFFE_PP_``
     - ``u_recall.request[13][23]$_DFFE_PP_/SI``
     - +10.0
     - 0
     - no
     - capture clock 28 ps late, scan hop, short path of 0 gates
   * - ``u_bank3.d_ways[32]$_DFFE_PP_``
     - ``u_bank3.u_ways[20]$_DFFE_PP_/SI``
     - +10.0
     - 0
     - no
     - capture clock 27 ps late, scan hop, short path of 0 gates
   * - ``u_tracker.verdict[41]$_DFF_P_``
     - ``u_tracker.verdict[3]$_DFF_P_/SI``
     - +10.2
     - 0
     - no
     - capture clock 27 ps late, scan hop, short path of 0 gates

The worst setup paths are now the result port's ready input (res1_ready,
with its budget of 600 ps) into the output registers of res1, and the way
writes of bank 1 as in S3. The hold paths are scan hops without a gate.

Tried and dropped
-----------------

Each was judged at global routing, one change at a time.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - fence region of 71 by 67 um at the west end for the queue's registers
     - stopped during global placement, which treats the region as a fence that keeps every other cell out, so the port registers, intake and tracker would have lost the west end
   * - global placement without register spreading (an option of the layout tool)
     - the same placement and the same 7 gcells, so the spread of the queue does not come from register spreading
   * - fence region of 96 by 42 um in the middle of the spine for all 14,466 queue cells
     - 1 congested gcell, and setup after placement fell to -117.9 ps (TNS -7.5 ns): the bank 1 decide stage runs through the queue's holds and back, and its cells were held at the region's edge
   * - padding of one site on the east side only
     - 0 congested gcells before and after the repairs, but -4.7 ps of setup on the repaired global routes; routed, +11.1 ps and +9.9 ps of hold at FF by the flow's extraction

The half padding was taken to GDS only while another make call rebuilt the
same stages, so its routed figures are not counted; the fence of the middle
of the spine ran beside the next trial in the same way. R5 itself was built
alone from global placement to GDS.

Open points
-----------

The queue's logic still spans the spine, because it serves the intake and the
decide stage of all four banks, and the margin is thin: the tightest area asks
for 104% of what detailed routing fills with ease, at x 90 um near the south
mouth of the bank 2 channel. A change elsewhere in the flow or the netlist
can bring single tracks back. The lasting cure is in the RTL (select trees per
group of entries and fewer one-hot buses across the spine), which was not
changed here, since the RTL is frozen. The unit of each unnamed cell is found
through shared nets, so cells at the border between units can be counted
with the wrong one; the counts above rest on that. Only the slack and
electrical checks of sign-off ran on R5; the whole sign-off run was not
repeated.
