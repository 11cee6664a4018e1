..
   ==========================================================================
   a1-eco-03-power.rst  A1 on the release 1.1 A0 database
   ==========================================================================

1 Change
========

The RTL change of release 1.1 renumbered synthesis's anonymous nets, so the
ECO's table of A0 nets and the drop taps of victim-paths were found again by
function with ``make a1-map-nets`` on the new netlist. 31 of 33 entries mapped
directly. In lane 0, synthesis now gives order bits 1 and 2 only in positive
polarity, as lane 1 did in 1.0, so lane 0 takes lane 1's gate forms for them:
``victim_order_1`` from ``fix_order_1`` alone and ``victim_order_2 =
~fix_staged[0] & (fix_staged[3] | fix_order[2])``. That saves one AO22. The
rest of ``eco/a1`` ran unchanged through its stages on the routed A0 of run4.

::

   eco: 2 loads of lane0.fix_order_2 moved to lane0.victim_order_2
   eco: _15943_ tapped at spare_1, 9.6 um from its driver
   eco: _17065_ tapped at spare_15, 15.9 um from its driver
   eco: 45 spare cells used, 82 nets changed
   route: 0 violations after detailed route

2 Timing
========

The A1 timing stage reads the extracted wires of the A1 database, one corner
a session. Setup holds at SS and hold at FF, and the paths that A1 edits keep
more margin than in release 1.0, because the new placement put the lane
clusters closer to the chip-enable drivers.

==================================  =============  ==============
Path (setup at SS)                  1.1 (ps)       1.0 (ps)
==================================  =============  ==============
Whole design, clk_core / clk_hub    +6.5 / +6.5    +15.4 / +11.0
Lane 0 victim to chip enables       +253.9         +145.0
Lane 1 victim to chip enables       +159.1         +166.1
Lane 0 drop to sticky flop          +304.1         +187.2
Lane 1 drop to sticky flop          +192.7         +307.2
Hold at FF, clk_core / clk_hub      +3.8 / +10.4   +6.9 / +13.8
==================================  =============  ==============

3 Throughput
============

The workload gives 836 records per 1,000 core cycles on A1 against 864 on A0,
as in release 1.0, because the RTL change touches neither the lanes nor the
walker. The cause was traced in the RTL simulation of both revisions with a probe
bound into copies of the lanes, walker and ingress, outside the repository's
bench. In the 6,000-cycle window every record misses and both lanes issue an
operation every second cycle. A1 never evicts a staged way, so a staged way waits
for the walker's next visit, each visit hands 0.95 ways to the ranker against
2.00 on A0, and the visits take 986 of the 6,000 lane slots against 816. That
accounts for the whole loss of 28 records per 1,000 cycles (3.2%). 1,659 of the
5,014 accepted records (33%) were dropped, and the bench counts them, because it
counts a record at the port handshake.

4 Sign-off
===========

The whole ``signoff run signoff/pfu-a1.toml --record`` on this database (run
a1-sign-02) gave SIGNOFF PASS, 30 checks, with the frozen check against the A0
database of run4 and ``logic_power_mw`` at 7.05 mW. The GDS XOR against the new A0
passed (``make gds-xor``): differences on metal and via layers only (19/0 to
60/0), every base layer equal. The A1 hand-off views were not built.
