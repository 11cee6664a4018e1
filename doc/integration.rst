================================================
Zydeco-PFU page-fault unit: integration notes
================================================

----------
1 Block
----------

``pfu`` is a flat hard block in ASAP7 with an outline of 209.142 x 140.130 um,
fixed at RTL freeze. It has sampler ports on the west edge, the hub link
on the east edge and no pins on the north or south edges. Revision A1 has the same
outline, pins and timing views, and differs from A0 only on metal and via layers.
The ports and registers are specified in the interface specification.

---------------------------
2 Ports, edges and budgets
---------------------------

Every input is registered at its pin and every output comes straight from a flop.
Budgets count from the mean clock arrival at the block's port registers, so a
neighbour budgets its own path against that latency (at most 350 ps). The port
groups are listed below.

=====================================  ======  =========  ================  =================
Group                                  Edge    Clock      Input arrives     Output required
=====================================  ======  =========  ================  =================
smp0 to smp3 (valid, ready, record)    west    clk_core   640 ps after      600 ps before
                                                          the edge          the edge
hub_tx (valid, kind, index, data),     east    clk_hub    400 ps after      450 ps before
hub_tx_credit, hub_rx (valid, data),                      the edge          the edge
hub_rx_credit
clk_core, rst_core_n                   west    none       none              none
clk_hub, rst_hub_n                     east    none       none              none
scan_en, scan_in, scan_out             west    none       shift mode only   shift mode only
=====================================  ======  =========  ================  =================

The sampler groups are ordered smp0 at the north to smp3 at the south, and the clock
and reset pins sit at the middle of their edge. Pin positions are listed in the block
plan, section 7.4.

----------------------
3 Clocks
----------------------

The clocks are listed below. The two functional clocks are asynchronous, and every
path between them is a synchronised crossing inside the block.

==========  =============  ===========  ================  ============  =========
Clock       Functional     Shift        Insertion delay   Skew          Pin
==========  =============  ===========  ================  ============  =========
clk_core    850 MHz        100 MHz      at most 350 ps    at most 80    west, mid
                                                          ps
clk_hub     1.0 GHz        100 MHz      at most 350 ps    at most 80    east, mid
                                                          ps
==========  =============  ===========  ================  ============  =========

Both clocks must run while either reset is asserted.

------------------
4 Resets
------------------

4.1 Ordering
~~~~~~~~~~~~

``rst_core_n`` and ``rst_hub_n`` are active low and assert asynchronously. Either may
be asserted alone, in any order, at any time. The hub's own link end must be reset by
the same ``rst_hub_n`` as the block, so that both ends restart their credits
together. At power-up both pins are held low with both clocks running, and they may
be released in any order. Neither domain leaves reset before both pins are high,
because each waits for the other's acknowledge.

The minimum pulse on either pin is one period of its domain's clock.

4.2 Handshake timing
~~~~~~~~~~~~~~~~~~~~

Each domain stays in reset after its pin rises until the other domain acknowledges.
The sequence for one pin is listed below, with both clocks at speed and the peer
running.

======================================  ==================================================
Event                                   Time
======================================  ==================================================
Pin falls                               Own ports stop at once, own logic is in reset
Peer sees the request                   Within 3 peer cycles of the pin falling
Acknowledge returns                     Within about 5 peer cycles and 3 own cycles of the
                                        pin falling
Domain leaves reset                     At the later of 3 own cycles after the pin rises
                                        and the acknowledge
Core: reset sweep                       256 core cycles (301 ns) after the core leaves
                                        reset
Hub: inbound credits                    ``hub_rx_credit`` high for four consecutive cycles
                                        after the hub leaves reset
======================================  ==================================================

A one-cycle pulse on either pin therefore keeps that domain in reset for about 10 ns.
While the core domain is in reset, core register accesses are answered with status
RESET and never hang the inbound channel.

--------------------------
5 Link bring-up
--------------------------

After power-up, or after any ``rst_hub_n`` pulse, the link is brought up in this
order:

1. Release ``rst_hub_n`` (and ``rst_core_n`` at power-up). The hub's link end leaves
   reset with the block and holds no inbound credit.
2. Wait for the four cycles of ``hub_rx_credit``, which give the hub four inbound
   credits. No packet may be sent before the first of them.
3. After the first cycle of ``hub_rx_credit``, and not before, the hub grants its
   receive buffer depth, at most 31, by holding ``hub_tx_credit`` high one cycle per
   credit. A credit granted earlier can meet the block's hub domain still in reset
   and be lost. LINK_CREDITS can be read to check the count.
4. Write RING_SIZE while the ring is empty, then RING_CONSUMER if the driver's ring
   doesn't start at 0.
5. Write HASH_MULT if another multiplier is wanted. ENABLE must still be 0, and the
   response comes after the 256-cycle sweep.
6. Write CTRL with ENABLE = 1. The sampler ports become ready once the reset sweep
   has ended.

After a reset of the core domain alone, only steps 5 and 6 are needed. After a reset
of the hub domain alone, steps 2 to 4 are repeated, and the core keeps its enable
and multiplier.

--------------
6 Scan
--------------

The block has nine scan chains, listed below. Scan flops are swapped in after the
floorplan and stitched after placement, so the chains exist only in the netlist and
layout views.

========  ==========  ================================================
Chain     Clock       Contents
========  ==========  ================================================
0 to 7    clk_core    Core flops, spare flops included, balanced
8         clk_hub     Hub flops
========  ==========  ================================================

``scan_en`` high selects shift. It is also the test enable of every clock gate, so
gated registers shift with it. In shift mode both clock pins carry 100 MHz and
``scan_en`` is held high. In functional mode ``scan_en`` must be tied 0. Chains never
mix domains. The reset synchronisers, the asynchronously cleared port flops and the
crossing synchronisers are not scanned, and both reset pins must be held high during
shift.

--------------
7 Power
--------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. M8 and M9 are
reserved for power over the whole block, and signals stay on M1 to M7. The chip's
grid must reach every M9 strap.

Static drop inside the block is held within 3% per rail (21 mV at 0.70 V) from the
M9 pins, with 3 mW taken for each of the eight table macros and 2 mW for each of the
two queue macros, 28 mW in all. The chip's own drop to those pins adds to it, so the
chip-level limit must be shared between the levels.

------------------
8 Hand-off views
------------------

The views below are built by ``make views`` from the routed and repaired database
into ``build/pfu/views/``. Each Liberty model is written in an OpenROAD session of
its own with one corner loaded, and without the interface's driving cells and
loads, which would otherwise be counted into every arc. The SDC files are written
from the block's constraints once the trees stand, so each port budget carries the
reference pin and figure that the block was closed against.

===============================  ==========================================  ====================
File                             Content                                     Status
===============================  ==========================================  ====================
``pfu.gds``                      Layout of A0                                built
``pfu.lef``                      Abstract with pins, obstructions on M1      built
                                 to M7 and the M9 supply straps
``pfu_ss.lib``, ``pfu_tt.lib``,  Timing model at SS, TT and FF               built
``pfu_ff.lib``
``pfu.v``, ``pfu_pg.v``          Netlist with scan chains stitched, without  built
                                 and with supply pins
``pfu.spef``                     Extracted parasitics of the routed design   built
``pfu_func.sdc``,                Constraints for ``func`` and ``shift``      built
``pfu_shift.sdc``
A1 views                         The same set for ``pfu-a1``                 not yet built
===============================  ==========================================  ====================

The SRAM views exist at the typical corner only, so the timing models' macro arcs
are estimates at SS and FF under the wider derate that the constraints give them.
