..
   ==========================================================================
   a1-eco-01-logic.rst  First trial of the A1 logic change on spare cells
   ==========================================================================

1 Cause
=======

Review row S6 asks for a trial A1 ECO on the routed A0 database before A0 is
handed over, to show that the victim change fits the spares and the timing
reserve with no cell added, moved or resized.

2 Change
========

``eco/a1/eco.tcl`` (``make a1-eco-logic``) reads the routed A0 database of
eco-03 (commit 0386fe8), edits connections only, and writes a new database and
netlist under ``build/a1/eco``. Each A0 net that it uses was found by its
function over named registers of the routed netlist and is checked against its
driver before use, so a database rebuilt with other net names stops the
script. It ends by comparing every cell's master, place, orientation and status
with the input.

::

   eco: 462235 cells, none added, removed, moved or resized
   eco: INVx1_ASAP7_75t_R       7 spare cells used
   eco: AO22x1_ASAP7_75t_R     21 spare cells used
   eco: NOR2x1_ASAP7_75t_R     11 spare cells used
   eco: SDFHx1_ASAP7_75t_R      1 spare cells used

The spare cells used by cluster are listed below.

=========  ===================================================
Cluster    Function
=========  ===================================================
spare_28   Lane 0 staged bits and victim order (3 INV, 5 AO22)
spare_1    Lane 0 victim order and drop terms (3 AO22, 3 NOR2)
spare_24   Lane 1 staged bits and victim order (4 INV, 5 AO22)
spare_3    Lane 1 victim order and drop terms (3 AO22, 3 NOR2)
spare_32   Drop merge, W1C clear, sticky bit, STATUS read
           (5 AO22, 5 NOR2, the cluster's flop)
=========  ===================================================

Each lane has seven order nets, one of them in both polarities, so each takes
seven AO22. The sticky bit is the spare flop of ``spare_32``, whose D pin alone
moved. Its scan enable and scan input stay on the chain.

3 Checks
========

* ``make a1-eco-equiv`` synthesises the patched RTL with the A0 synthesis
  script and runs the sign-off command's equivalence check on the ECO
  database: 6 of 6 items pass (147 outputs, 8,061 register next states,
  clocks, resets and 888 macro inputs), compared with ``scan_en`` at 0. On the
  A0 database the same check fails exactly at the 8 table chip enables, the
  8 ``written_mask`` registers, ``cfg_read_data[1]`` and the unmatched
  ``dropped_q``.
* ``make a1-eco-bench`` runs the A1 bench on the gate netlist: 15 of 15 runs
  pass. On the A0 gate netlist the three A1 runs fail.
* A setup estimate at SS with placement parasitics, before any routing, gives
  +127 ps from the order registers through the victim choice to the chip
  enables (+213.4 ps in A0, reserve 200 ps), +286 ps into the sticky flop and
  +519 ps on the STATUS read.

4 Not done
==========

The new nets have no wires, and the rewired spare inputs and the old order
nets still carry A0 wires to pins they no longer reach, so the database is not
routable as it stands. The wires must be removed and the changed nets routed on
metal only, then antenna, DRC, LVS and extracted timing checked. The drop terms
run about 105 um from lane 1 to ``spare_32`` with estimated slews of about
296 ps at SS, so repeaters from spare buffers or a merge nearer the lanes will
be needed. A1's own sign-off configuration with a ``[frozen]`` table, its
views and the GDS XOR against A0 do not exist yet.
