First pass of the top
=====================

This pass took the top from the estimated tile abstract to the tile's own views, through the clock tree and routing. The
tile views were those that the tile flow had written so far: its abstract from the placed tile (61.02 x 122.04 um, written
at 07:39) and Liberty views written before the tile was routed. Every timing figure that rests on them, on the
typical-only SRAM view, or on estimated parasitics is an estimate.

Floorplan targets
-----------------

``make top-check`` holds the placed top to its floorplan targets with ``flow/lib/check_floorplan.tcl`` (pin sides by
interface, macro orientations) and ``flow/vue_top/check_extra.tcl`` (tile rows, spines and row channel, SRAM columns,
bank pins against their SRAMs, routing layers, bump array). ``check_floorplan.tcl`` also holds every port under the top
routing layer, which the M9 bump pins would break, so the layer rules are in ``check_extra.tcl``.

The first run of the check on the placed top failed on a real fault::

    FAIL spine g_tile[2].u_tile g_tile[3].u_tile: 12.042 um wide, at most 12.0, orientations MY R0
    FAIL spine g_tile[6].u_tile g_tile[7].u_tile: 12.042 um wide, at most 12.0, orientations MY R0

``macros.tcl`` rounded the right tile of each pair to the nearest site, which widened the spine of the second pair past
12 um. The right tile is now rounded down from the rounded left tile, and both spines are 11.988 um.

``make top-check-fault`` runs the same check on a copy of the placed top with three faults (the left tile of the first pair
unmirrored, the second spine widened by 2 um, one VSS bump handed to VDD) and passes only if the check fails on each::

    FAIL macros g_tile?\[[0246]?\].u_tile: 4 fixed in MY, 1 wrong {g_tile\[0\].u_tile}
    FAIL spine g_tile[2].u_tile g_tile[3].u_tile: 13.988 um wide, at most 12.0, orientations MY R0
    FAIL bump lattice: 70 bumps, 10 x 7 sites at 45.0 um, 1 off the pitch, 0 doubled, pins 2.25 um off their sites, target 70

On the placed top with the tile's abstract all 44 items pass. The bank pins of every tile lie inside the height of their
SRAM (bank 0 of a lower-row tile from 20.02 to 36.12 um against the SRAM's 4.61 to 38.21 um), so none is off.

Placement
---------

The tile's abstract is 1.08 um wider and 2.16 um taller than the estimate. The vertex strips shrink from 34.27 to 32.83 um,
the upper row moves to 153.984 um, the row channel is 11.976 um and the north band 20.98 um. The die stays 440 x 297 um.

Runs 7 to 9 are the placements of this pass. Three faults of the netlist came out of their timing (SS, ideal clocks), each
from the tool's worst path.

- ``u_vertex_port.u_drain_buffer.read_pointer[0]`` to ``vtx_out_data[127]`` missed by 726 ps. Synthesis had also merged the
  32 copies of ``vertex_owns_q`` (one per ``vue_bank_ram``) into one flop in ``g_tile[4].g_bank[2]``, whose select fanned out
  to all 32 SRAMs (``g_tile[4].g_bank[3].u_bank_ram.u_sram/wmask_in[63]`` missed by 640 ps). The copies are now marked
  keep in ``synth_canonicalize.tcl`` (32 flops again), together with the vertex slice selects and the reset fan-out, and
  global placement is timing driven. The read pointer path then no longer showed among the worst paths.
- The 32-bit snapshot counts in ``u_cdc`` were ripple chains of half adders from the stock adder map
  (``u_cdc.update_total[0]`` to ``u_cdc.held_updates[31]`` missed by 216 ps through a chain of HAxp5 cells). With ``ADDER_MAP_FILE``
  empty ABC maps them for delay, and the path left the list of failures.
- ``u_control.cfg_op[1]`` reaches all eight tiles through one BUFx5 and a 759 ps wire (2,251 ps of slew at
  ``g_tile[3].u_tile/cfg_op[1]``). The tile's Liberty gives its pins no slew limit, so repair did not see it. The SDC now
  applies the kit cells' 320 ps to the whole design, and ``post_cts.tcl`` runs ``repair_design`` before timing repair.

====================================== ============ ============ ============
Placed top (SS setup, FF hold)         run 7        run 8        run 9
====================================== ============ ============ ============
tile abstract                          own          own          own
tile Liberty                           none         none         own
owner flags kept, timing-driven GPL    no           yes          yes
adder map                              stock        stock        none
WNS (ps)                               -726.2       -216.0       -240.5
TNS (ns)                               -333.5       -25.3        -1.2
worst hold (ps)                        -6.3         -5.9         -69.9
====================================== ============ ============ ============

Run 9 is the first with the tile's Liberty, so its worst paths end in the tiles (``cfg_op``, above). The picture is the
placement density of the top after the clock tree, with the eight tiles and their SRAM columns.

.. image:: vue_top_cts.png
   :width: 600

The early sign-off on the placed run 9 (``make top-early``, with the tile's abstract and Liberty) passed lock, placement,
sdc, constrained and exceptions (SIGNOFF PARTIAL). It noted that ``core_rst_n`` and ``fabric_rst_n`` are timed by
``set_max_delay`` alone.

Early IR drop with the tile's abstract
--------------------------------------

``make top-ir-early`` was run again on the placed top with the tile's own abstract (M6 straps every 3.264 um per net) and
the same estimated loads: 25 mW a tile, 2.0 mW an SRAM and 14 mW of the top's own logic, 278 mW in all.

========= ========== =============== ============== =====================
Rail      Power      Worst drop      Share of 0.7 V Worst at
========= ========== =============== ============== =====================
VDD       278 mW     6.35 mV         0.91%          ``g_tile[7].u_tile``
VSS       278 mW     6.81 mV         0.97%          ``g_tile[0].u_tile``
VDD       347.5 mW   7.94 mV         1.13%          ``g_tile[7].u_tile``
VSS       347.5 mW   8.51 mV         1.22%          ``g_tile[0].u_tile``
========= ========== =============== ============== =====================

Against the estimated abstract (1.18% and 1.22% at peak) the drop fell, because the tile's own straps are denser. The top
keeps more than a point of its 2.0% share. The tile's power is still the 25 mW estimate.

Clock tree
----------

The tree builder puts the tiles on a macro tree of their own, balanced through the insertion delay in the tile's Liberty
(207 to 259 ps at SS). The SRAM clock pins are taken off the net before the tree is built and given a branch of their own
afterwards (``post_cts.tcl``), aimed 100 ps ahead of the mean arrival at the top's registers.

The first attempts hung each SRAM column on a net of the register tree. The tree's nets in the north band are all
later than the target, and an unbuffered trunk from a central tap cost about 300 ps, so the SRAM pins landed at 528 to
741 ps against a target of 425 ps. Each column now has a chain of BUFx12 from the clock port along the north band and down
its bank channel, with as many stages as the target asks for, and the delay model is fitted to the measured arrivals in
four rounds.

The routed first pass was built with the chains driven straight from the port net. Its timing at CTS showed two faults of
the tree, each in one path::

    10   71.5  452.2  214.9  214.9 ^ core_clk (in)
     4   69.1   86.6   40.8 1488.3 ^ clkbuf_1_0_0_core_clk/Y (BUFx8_ASAP7_75t_L)
              460.7  137.3 1625.5 ^ g_tile[0].u_tile/core_clk (vue_tile)

- The eight chains loaded the port net, so the clock port itself arrived at 215 ps with 452 ps of slew. The chains now start
  from one buffer at the port.
- The macro tree drives four tiles from one BUFx8, with 461 ps of slew at the tile pins. Each tile pin now gets its own
  BUFx12 in the spine.

With both changes (a trial CTS in ``build/vue_top/trial``) the tile pins arrive at 301 to 303 ps. With the Liberty's
insertion delay added, the tile registers sit about 40 ps ahead of the top's mean of 567 ps, and the SRAM pins arrive at 425 to 515 ps against the 467 ps target. Hold
repair in that trial stopped at the buffer limit (``RSZ-0060 Max buffer count reached`` after 9,686 hold buffers, worst
hold -34.9 ps at ``u_vertex_port.request_data[0]``).

Results
-------

The routed first pass was stopped in the hold repair after global routing, so there is no detailed route, no GDS and
no whole sign-off run. The stages reached:

=========================== ============ ============ ============ ========== ============ =================
Stage                       WNS SS (ps)  TNS SS (ns)  Hold FF (ps) Overflow   Cells, SLVT  Area (um2)
=========================== ============ ============ ============ ========== ============ =================
placement (run 9)           -240.5       -1.2         -69.9        not routed 46,542, 0.9% 72,895, 56%
clock tree and repair       -221.1       -0.94        +7.6         not routed 54,105, 1.0% 73,575, 57%
global route                -156.2       not read     -51.2        0          not read     not read
=========================== ============ ============ ============ ========== ============ =================

Area is the design area with the 40 macros (68,565 um2 of it). Slack after the clock tree is from placement parasitics,
and after global routing from the router's estimate.

- The worst setup path in every stage runs from a ``scan_in`` port into a tile's ``scan_in`` pin in the func mode
  (``g_tile[0].u_tile/scan_in[3]`` missed by 221.1 ps after the tree). The port sits at the north edge 300 um away, and the
  tile's Liberty does not know that ``scan_en`` is held low.
- Global routing ended with no overflow (713,762 um of wire on 38,583 nets) after extra iterations.
- Hold repair after global routing started from 2,443 endpoints at -129.9 ps (``u_vertex_port.g_slice[0].u_slice.return_data[28]``,
  read data of an SRAM) and was at -51.2 ps and -19.4 ns after 100 rounds and 380 buffers. At that rate it needed about
  another half hour before detailed routing, which did not fit, and it was stopped.
- Repair after the clock tree had already inserted 6,474 hold buffers. Its worst endpoints were the vertex port inputs
  (``u_vertex_port.request_data``), whose registers lie late against the mean arrival that the port delays count from.

The sign-off checks that need no routed layout were run on the clock tree database
(``signoff run signoff/vue_top.toml --only lock,design,size,structure,crossings -D top_odb=.../4_cts.odb``):
lock, design, size (25,197 synthesized cells), structure and crossings passed (SIGNOFF PARTIAL). The first run of
structure failed on the top's own scan outputs::

    fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": scan_out[32], scan_out[33], scan_out[34], scan_out[35]

They are tied low until the top's chains are stitched, and are now listed with that reason. The twelve crossings passed
on the first run with the entries in ``signoff/vue_top.toml``.

Requests to the RTL owner
-------------------------

- ``vue_drain_buffer``: ``vtx_out_data`` is the 6 to 1 entry mux under ``read_pointer``, so the port is driven through
  logic from one pointer that fans out to 1,536 mux inputs across the die (726 ps short in run 7, before the owner flags
  were kept). A registered output, or a copy of the read pointer for each vertex strip, would make the path a register to
  a port.
- ``vue_top``: the ``(* keep *)`` on ``core_reset_n`` and ``tile_reset_n`` does not stop synthesis from merging the eight
  ``tile_reset_n`` flops into one (``tile_reset_n[0]$_DFF_P_`` drives all eight tiles). ``synth_canonicalize.tcl`` now keeps
  ``core_reset_n`` apart, but the eight tile copies stay merged, because the vector is one cell when the flow marks it.

What failed or was not checked
------------------------------

- No detailed route, antenna repair, fill or GDS of the top was made, so there is no DRC count, no whole sign-off run and no
  verdict. The tile had no GDS yet either, and ``GDS_ALLOW_EMPTY`` would have let both the fakeregfile and ``vue_tile``
  through.
- The clock tree changes (source buffer, one buffer a tile pin, ``repair_design`` before timing repair) were run only in
  the trial CTS, which stopped at the hold buffer limit. The port registers were not held to the mean arrival, and the
  vertex port registers, which lie late against it, are where the worst hold endpoints are. In the routed first pass at the
  clock tree stage, the mean arrival was 705.6 ps at SS and 403.8 ps at FF, and ``u_vertex_port.request_data[0]`` was 52 ps
  and 43 ps later. This is the next work, with ``insert_buffer -load_pins`` on the leaf nets of the port registers.
- The tile views were written before the tile was routed, and the top must be run again on the routed tile's views.
- Tile power is still the 25 mW estimate in the IR run. signoff's own ir check was not run.
- ``scan_mode`` and ``scan_en`` reach 857 ps and 699 ps of slew, because repair skips inputs under case analysis. They
  need buffers of their own (``insert_buffer``).
- The floorplan check does not judge utilization, since the top has no utilization target, nor the top's own chains,
  which are not stitched.
