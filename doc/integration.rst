Jadraque-VALU integration notes
===============================

Jadraque-VALU is delivered as an ASAP7 hard macro for the shader core. This
guide tells you what the macro needs from the GPU top and what it leaves to
it. The ports and their behaviour are in the interface guide
(*Jadraque-VALU interface*), and the plan with its floorplan and clocking is
in the specification (*Jadraque-VALU specification*).

Views
-----

The macro is delivered as GDS, a LEF abstract, Liberty timing models at the
slow (SS, 0.63 V, 100 C) and fast (FF) corners, the routed netlist, SPEF and
the constraints of each mode. ``make valu-handoff`` writes them to
``build/valu/handoff``. Every timing model is written in a session with one
corner loaded, so the fast model carries fast clock-to-output delays. The
SRAM arcs inside them rest on typical-only SRAM views scaled to each corner,
and are estimates.

The constraints of each mode are written from the routed layout, so the port
delays refer to the register clock pin whose arrival is nearest the mean of
the tree (``-reference_pin``), and the SRAM derates are those of the slow
corner.

The lane tile ``valu_lane`` is hardened once and placed eight times. Its own
views (LEF, Liberty at SS, TT and FF, GDS and netlist) are built by
``make lane-views`` and are used by the top alone.

Placement and routing
---------------------

- The die is 367.632 x 231.12 um (1.59:1). The operation, load and AHB-Lite ports, the clocks,
  the resets and ``scan_in`` are on the west edge, and the export port and
  ``scan_out`` on the east edge.
- Signals are routed on M1 to M7. Every third M7 track carries no wire of the
  macro over the whole die, so you can route the texture-return buses over
  it on those tracks.
- M8 and M9 carry power. The macro's supply pins are its M9 straps, 2 um
  wide, a VDD and a VSS strap every 6.25 um (VDD centred at x = 10.285 +
  6.25k um, VSS at x = 7.16 + 6.25k um), over the die's full height. The
  macro's drop analysis feeds the supply at points on a 50 um grid, so your
  grid should reach the straps at least that densely.

Clocks and resets
-----------------

``core_clk`` and ``fab_clk`` are asynchronous. The macro's own tree
reaches its registers about 595 ps after ``core_clk``, and every port delay
in its constraints counts from the mean arrival at those registers, so you
balance your tree to the macro's clock pin with that latency.

Both resets are asserted asynchronously and released inside the macro
through its own synchronizers. ``fab_rst_n`` must be the bus reset of the
AHB-Lite master, released synchronously to ``fab_clk``. The minimum reset
lengths are in the specification (section Resets).

Scan
----

The macro has 12 scan chains, entered on ``scan_in`` at the west edge and
left on ``scan_out`` at the east edge. ``scan_en`` is 0 in functional use.
Scan shift runs at up to 200 MHz on both clock ports.
