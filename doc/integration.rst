Krabi-RLIC integration
======================

Krabi-RLIC is delivered as a hard block, ``krabi_rlic``, for the three sector instances of the modem ASIC. It is long and
narrow and lies between the demodulator array to the north and the uplink front end to the south, with the controller
links, clocks, resets and scan ports on its west edge. This document gives what the chip needs to place, power, clock,
time and test the block. The ports' behaviour is specified in the Krabi-RLIC interface, and the derivation of the sizes
and budgets in the Krabi-RLIC plan. Figures name the run that made them. The current RTL mends the design review's
findings D1 to D3 and behaves as this document and the interface describe. Its base revision is run r15 and its ECO
revision is run eco_r15. They keep the outline, pin order and grid of release 1.0 (base r12, ECO eco_r12b), which
holds the RTL before the mends, and of r08 and r09.

Outline and pins
----------------

The outline is 6,479.52 x 1,561.14 um, with its origin at the lower left corner. The pin sides assume the block is
placed unrotated, with its north edge facing the demodulator array. Signal pins lie on the die edge. A west pin is a
Metal3 rectangle of 1.2 x 0.2 um, and a north or south pin a Metal2 rectangle of 0.2 x 1.2 um.

The pin order is written in ``flow/pin_order.cfg``, which the floorplan places pins from and which is delivered with the
views. Each group of pins is spread evenly over its span, from south to north on the west edge and from west to east on
the north and south edges. The positions below are the pin centres in r15's LEF view, which ``make views`` reads back
by group (``readback/pins.txt``). Every centre, pitch and strap in it equals those of release 1.0's LEF views and of
r08's LEF, on which this table was first written.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 14 26

   * - Edge
     - Layer
     - Pins in order
     - Span (um)
     - Pin centres (um)
   * - west
     - Metal3
     - ``scan_en``, ``test_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_fe_in``, ``scan_fe_out``
     - 660 to 720
     - 661.08 to 718.20
   * - west
     - Metal3
     - ``sts_valid``, ``sts_ready``, ``sts_last``, ``sts_data[0:63]``
     - 740 to 940
     - 740.88 to 873.18
   * - west
     - Metal3
     - ``rst_fe_n``, ``clk_fe``, ``clk_core``, ``rst_core_n``
     - 950 to 980
     - 952.98 to 973.98
   * - west
     - Metal3
     - ``cmd_valid``, ``cmd_ready``, ``cmd_last``, ``cmd_data[0:63]``
     - 1,000 to 1,260
     - 1,000.86 to 1,199.10
   * - north
     - Metal2
     - ``sym_valid``, ``sym_ready``, ``sym_last``, ``sym_data[0:31]``
     - 1,640 to 1,780
     - 1,642.08 to 1,777.92
   * - north
     - Metal2
     - ``dm_req_valid``, ``dm_req_ready``, ``dm_req_addr[0:13]``, ``dm_rsp_valid``, ``dm_rsp_data[0:63]``
     - 3,060 to 3,420
     - 3,061.92 to 3,382.08
   * - south
     - Metal2
     - ``fe_valid``, ``fe_slot_start``, ``fe_subframe_start``, ``fe_data[0:31]``
     - channel between ring 3 and ring 4, 5 um in from each side
     - 3,215.52 to 3,264.48 at a 1.44 um pitch

The block has 309 signal pins and the two supply pins ``VDD`` and ``VSS``. The sample input enters at the south
edge through the 60 um channel between the fourth and fifth ring memories, so the front end's wires to it must reach that
channel's mouth.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``, with the memories' ``VDD!`` and ``VDDARRAY!`` joined to ``VDD`` inside.
The supply pins are the TopMetal2 horizontal straps, 2.2 um wide, running the full width of the block. ``VSS`` has 21
straps with centres at y = 24.94 + 75.6 k um (k = 0 to 20) and ``VDD`` has 20 straps with centres at
y = 62.74 + 75.6 k um (k = 0 to 19), so the two nets alternate every 37.8 um. The TopMetal1 vertical straps below
them, 2.2 um wide at the same pitches, end at the north and south edges, where the LEF also gives their ends as pin
shapes of 2.2 x 1.64 um. Metal5 stripes carry the supply down to the memories and Metal1 rails to the cells.

Supply feed
~~~~~~~~~~~

The chip's grid must join every TopMetal2 strap at both ends, at the west edge (x = 0) and at the east edge
(x = 6,479.52 um), for example through TopVia2 from chip TopMetal1 straps that run along those edges. The block's figures
assume no other feed. The TopMetal1 strap ends on the north and south edges may be left unconnected, and the chip must
draw nothing on Metal1 to TopMetal2 over the block.

``signoff/krabi_rlic.power.toml`` lists these 82 feed points (40 for ``VDD``, 42 for ``VSS``), each on the strap's centre
line half a strap width in from the die edge. ``make power-sources`` writes it from the routed DEF, and
``own-power-sources`` fails when it no longer matches the DEF's straps.

On sign-off's workload (35.75 mW at the typical corner, r08) each rail carries 29.8 mA, of which 20.3 mA enters at the west
edge and 9.5 mA at the east edge. The largest current at one strap end is 1.40 mA.

IR drop
~~~~~~~

The specification limits the static drop to 3% on each rail. In the chip the block's drop adds to that of the chip's
grid down to the strap ends, so the two levels share the limit. With the feed above, the block's own drop is:

.. list-table:: Static drop inside the block, from the strap ends to the cells (r08, typical corner)
   :header-rows: 1

   * - Rail
     - Drop
     - Share of 3%
   * - ``VDD``
     - 7.17 mV (0.598%)
     - 0.6%
   * - ``VSS``
     - 7.11 mV (0.592%)
     - 0.6%

The current RTL's base revision, r15, draws 39.81 mW on the same workload, timed on the kit's cell Liberty. Its worse
rail drops 8.14 mV (0.678%, VDD). The ECO revision, eco_r15, drops 8.14 mV (0.679%) at 39.81 mW. Release 1.0's r12
dropped 7.41 mV (0.618%) at 37.82 mW.
The chip's grid keeps 2.4% on each rail (28.8 mV) down to every strap end. With one edge unfed, the block's own drop
rises to 1.09% with the west ends alone and to 2.25% with the east ends alone (r08), so the west edge in particular
must be fed.

Clocks
------

``clk_core`` (85 MHz, 11.764 ns) and ``clk_fe`` (19.6608 MHz, 50.862 ns) are asynchronous and enter at the west edge. Both
run at 40 ns in scan shift. The block contains its own trees, and the chip's tree ends at the two clock pins. The clock
pins load the chip's tree with 45.0 fF on ``clk_core`` and 40.4 fF on ``clk_fe`` at the slow corner (r15's Liberty
views; 43.3 and 39.1 fF at typical, 41.9 and 38.2 fF at fast). Release 1.0's views gave 38.6 and 37.6 fF at slow.

The chip's tree must allow for the block's insertion delay. The table gives the arrival of the rising edge at the block's
clock pins, measured from its clock port on sign-off's extraction, in functional mode, without the on-chip variation
derates and with the SDC's driving cell at the port (r15, ``make views-clock``).

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 22 21 21

   * - Clock
     - Sinks
     - Pins
     - Slow, min / mean / max (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - registers
     - 6,124
     - 3.426 / 3.691 / 3.930
     - 2.241 / 2.398 / 2.553
     - 1.568 / 1.675 / 1.798
   * - ``clk_core``
     - memories
     - 10
     - 2.959 / 3.053 / 3.285
     - 1.925 / 1.980 / 2.124
     - 1.345 / 1.384 / 1.482
   * - ``clk_fe``
     - registers
     - 334
     - 1.555 / 1.599 / 1.724
     - 1.009 / 1.043 / 1.108
     - 0.711 / 0.738 / 0.773

The ECO revision keeps the tree and the clock pin loads. Its extraction gives ``clk_core`` registers 3.414 / 3.689 /
3.933 ns at slow, 2.233 / 2.396 / 2.550 ns at typical and 1.564 / 1.673 / 1.796 ns at fast. It gives memories 2.958 /
3.052 / 3.286 ns at slow and 1.344 / 1.384 / 1.482 ns at fast, and ``clk_fe`` 1.556 / 1.600 / 1.725 ns at slow and
0.711 / 0.739 / 0.774 ns at fast (eco_r15, ``make views-clock REVISION=eco``).

The figures of a new run are printed by ``make views-clock`` with the same variables as ``make views`` (see Views). It runs
``scripts/clock_insertion.tcl`` once for each corner on the final database, the SDC view and sign-off's SPEF, and writes
``readback/clock_insertion_CORNER.txt`` in the views folder.

Port budgets
------------

The port delays of the SDC count from the mean clock arrival at the block's registers, not from the clock pin (3.691 ns
for ``clk_core`` and 1.599 ns for ``clk_fe`` at the slow corner in r15). A chip register that talks to the block should
therefore be clocked near that mean, and its path outside the block must fit the delay in the table. Every input may
also change at the mean arrival itself, since the minimum delays are 0. The budgets inside the block are those of the
Krabi-RLIC plan, Timing budgets, and include 0.35 ns of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 30 9 11 14 14

   * - Interface
     - Ports
     - Edge
     - Clock
     - Outside the block
     - Inside the block
   * - Command link
     - ``cmd_*``
     - west
     - ``clk_core``
     - 6.4 ns in and out
     - 5.01 ns
   * - Status link
     - ``sts_*``
     - west
     - ``clk_core``
     - 6.4 ns in and out
     - 5.01 ns
   * - Symbol stream
     - ``sym_*``
     - north
     - ``clk_core``
     - 4.7 ns in and out
     - 6.71 ns
   * - Demodulator read port
     - ``dm_*``
     - north
     - ``clk_core``
     - 4.7 ns in and out
     - 6.71 ns
   * - Sample input
     - ``fe_*``
     - south
     - ``clk_fe``
     - 20 ns in
     - 30.51 ns
   * - Scan and test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - ``clk_core``
     - 10 ns in and out
     - 29.65 ns in shift
   * - Front-end scan
     - ``scan_fe_in``, ``scan_fe_out``
     - west
     - ``clk_fe``
     - 10 ns in and out
     - 29.65 ns in shift
   * - Resets
     - ``rst_core_n``, ``rst_fe_n``
     - west
     - none
     - asynchronous
     - one core period to every register, without hold

The constraints assume that an ``sg13g2_buf_4`` drives each input and that each output sees 20 fF. They limit the
transition to 1.0 ns in the base revision and 0.7 ns in the ECO revision, and the fanout to 8. The scan ports keep their
10 ns in functional mode too, where a scan input has 1.41 ns inside the block.

Resets
------

Each clock domain has its own asynchronous active-low reset, ``rst_core_n`` and ``rst_fe_n``. A reset is asserted
asynchronously and released inside the block through a two-stage synchronizer of its domain, so the chip can release it
at any time. The two resets need no order between them. Either may be asserted alone, and either clears both halves of
the sample ingress. Each reset must be held for at least 211.8 ns with both clocks running, which is 18 ``clk_core``
cycles and more than four ``clk_fe`` cycles. Inside the block ``rst_core_n`` clears the core registers from the second
rising edge of ``clk_core`` after its assertion, and the registers that drive the memories at the third, so memory
contents are kept. The effect of each reset, and when the handshake outputs are low around ``rst_core_n``, are given in
the Krabi-RLIC interface, Resets. In test mode both synchronizers are bypassed and the resets follow their ports.

Scan
----

The block has full scan with nine chains, none of which mixes clocks. In scan shift, ``test_mode`` and ``scan_en`` are
both high and both clocks run at 40 ns. ``scan_en`` also enables every clock gate. In functional operation both must be
held low, and the functional timing views assume so.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (r15)
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 0, 2, 4, 6
     - ``clk_core``
     - 766 each
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 1, 3, 5, 7
     - ``clk_core``
     - 765 each
   * - ``scan_fe_in`` to ``scan_fe_out``
     - ``clk_fe``
     - 334

The chains' order is written by scan stitching into ``5_1_scan_chains.json`` of the build, and the project's scan shift
simulation passed through all nine chains of the r15 netlist.

Routing layers and keep-outs
----------------------------

Signals inside the block use Metal2 to Metal5, Metal1 carries the cell rails, and TopMetal1 and TopMetal2 carry only the
supply straps. The LEF view obstructs every layer from Metal1 to TopMetal2 over the whole outline, so the chip routes no
signal over the block and reaches its pins from outside the outline on the pins' layers. The chip's supply joins the
TopMetal2 straps.

Standard cells of the chip stay outside the outline. The LEF view carries no antenna figures, so the chip's flow cannot
see the gate area behind a block input or the diffusion behind a block output. It should place an ``sg13g2_antennanp``
beside each block input and beside each gate that a block output drives before global routing.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Revision
     - Stepping
     - Constraints
   * - base
     - first stepping
     - hold uncertainty 40 ps, maximum transition 1.0 ns (``constraints/krabi_rlic_func.sdc``, ``constraints/krabi_rlic_shift.sdc``)
   * - ECO
     - second stepping
     - hold uncertainty 60 ps, maximum transition 0.7 ns (``eco/krabi_rlic_eco_func.sdc``, ``eco/krabi_rlic_eco_shift.sdc``)

The ECO revision is made on the base's routed database with the clock tree, the flops and the macros frozen. Each
revision has its own views, built from its own final database, constraints and sign-off extraction, and read back against
that database.

Views
-----

``make views`` writes the views of one revision into a folder of its own and reads each one back. The base is the
default. ``REVISION=eco`` takes the ECO build's ``6_final.odb`` and ``6_final.gds``, the ECO's SDCs and the ECO sign-off's
parasitics. The layout, parasitics and folder can be named, as for run r08::

    make views FINAL_ODB=build/r08/6_final.odb FINAL_GDS=build/r08/6_final.gds \
      PARASITICS='build/signoff/r08/parasitics/%.spef' VIEWS=build/views/r08 THREADS=2

For the ECO revision the variables are ``ECO_BUILD``, ``ECO_SIGNOFF_OUT`` and ``VIEWS``, or ``VIEW_ODB``, ``VIEW_GDS``,
``VIEW_SDC`` and ``VIEW_PARASITICS`` directly.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - File
     - Content
     - Size (r15)
   * - ``krabi_rlic.gds``
     - the final layout, a copy of the build's stream
     - 90.6 MB
   * - ``krabi_rlic.lef``
     - abstract with pins, supply pins and obstructions, written by ``write_abstract_lef``
     - 68 kB
   * - ``krabi_rlic.v``
     - netlist of the final database, without supply pins, with fill, tie and antenna cells
     - 20.0 MB
   * - ``krabi_rlic_MODE_CORNER.lib``
     - timing model for ``func`` and ``shift`` at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - 241 kB each
   * - ``krabi_rlic_CORNER.spef``
     - parasitics at each corner
     - 66.9 MB each
   * - ``krabi_rlic_MODE.sdc``
     - constraints of each mode, as signed off
     - 4 kB each
   * - ``pin_order.cfg``
     - the written pin order
     - 1 kB

The SPEF views are sign-off's own extraction of the final layout, which the views copy. It uses the kit's extraction
rules with the cut resistances of sign-off's layout rules, and scales the capacitance by 1.12 at the slow corner and by
0.88 at the fast one. The Liberty views are timed on the same files. Each mode and corner is written in a session of its
own, because with several corners loaded the fast view takes the slow corner's delays. The model is written from the SDC
without its ``set_driving_cell``, which the tool would otherwise count into every arc, and its supply ports are declared
as ``VDD`` and ``VSS`` supply pins at the corner's voltage. The SDC views source the sign-off command's SDC helper for the
mean clock arrival, so a flow that reads them needs that helper.

Each view is read back in a session of its own, and ``make views`` fails on any read warning or mismatch.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - View
     - Readback
     - Result (r15 and eco_r15)
   * - LEF
     - the kit's technology LEF and the view in OpenROAD, against the final database: size, class, each pin's direction,
       use and shapes, obstructions on Metal1 to TopMetal1, and every pin on the edge, layer, span and in the order of
       the pin order
     - pass, 6,479.52 x 1,561.14 um and 311 pins in both
   * - GDS
     - KLayout, against the LEF view: one top cell, its outline, and each pin label on a shape of that pin
     - pass, 311 labels
   * - pins
     - the LEF view's pin centres and pitch in each group of the pin order, and each supply pin's TopMetal2 straps
     - pass, 309 signal pins, 20 ``VDD`` and 21 ``VSS`` straps
   * - netlist, SDC, SPEF
     - the kit's cell and memory Liberty of the corner, the netlist, its link, the SPEF and the SDC in OpenSTA, in each
       mode at each corner, with every driver that has a load annotated
     - pass, 6 of 6
   * - Liberty
     - the view as a cell in OpenSTA, against the netlist's ports: each pin and direction, both clock pins, both supply
       pins and the corner's voltage and temperature
     - pass, 6 of 6, 309 pins

Sign-off's figures are the block's, and the readback's only show that the views read and time. Sign-off and the views
time the cells on the kit's Liberty, and the readback's OpenSTA session on the netlist, SPEF and SDC views agrees with
sign-off within 5 ps on the worst slacks. On r15 it reads +0.089 ns of setup at slow and +0.001 ns of hold at fast,
against sign-off's +0.085 and +0.001 ns. On eco_r15 it reads +0.065 and +0.006 ns, against +0.063 and +0.006 ns. The
LEF views of r15 and eco_r15 are equal byte for byte.

What was not run
----------------

* The kit's extra DRC rules were not run on eco_r15's GDS (see the README, Targets and results).
* No chip-level flow has read the views. The readback is the block's own.
* The Liberty views carry no power data and have no capture-mode view. The signed-off modes are ``func`` and ``shift``.
* The LEF view carries no antenna figures. The kit's extra DRC rules, which sign-off's release run leaves out at this
  size, passed on r15's GDS, on r09's and on both GDS of release 1.0. The density rules were not run.
