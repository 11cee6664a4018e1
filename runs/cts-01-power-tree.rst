..
   ==========================================================================
   cts-01-power-tree.rst  Clock trees and scan order for lower power
   ==========================================================================

1 Cause
=======

The breakdown of release 1.0 (run power-01) put 4.95 mW in the clock network.
Every tree buffer was a BUFx12f in SLVT, also at the leaves, where the deepest
two levels drove 8 to 9 registers each. Of the 5,299 hold cells, 3,323 sat on
scan hops, because the chains were stitched by location before the trees and
most hops crossed a leaf or a clock gate.

2 Trials
========

The tree stage was repeated on the placed database of release 1.0 (r10) and of
the new RTL with one change at a time. Clock power is OpenSTA's estimate at SS
with a default activity of 0.1 on the data inputs, used only to compare trials.
Insertion and skew are at SS with placement parasitics over the registers, before
the macro pins are fed (they add about 20 ps to the insertion).

=======  ====================================================  ======  =========  ====
Trial    Tree                                                  Clock   Insertion  Skew
=======  ====================================================  ======  =========  ====
base     1.0: BUFx12f SLVT everywhere, 12 sinks in 30 um       10.90   309.1      52.8
a        BUFx4f to BUFx12f LVT, 20 sinks in 40 um              no run  378.8      75.9
e        SLVT trunk, BUFx6f LVT sink buffer, no dummy loads,   8.13    343.4      92.4
         20 sinks in 40 um
g        1.0 without dummy loads                               10.20   302.1      52.9
h        SLVT trunk, BUFx6f LVT sink buffer, no dummy loads,   8.54    315.3      54.0
         12 sinks in 30 um
h + rs   h with every register leaf sized by sink count        5.84    319.1      57.8
=======  ====================================================  ======  =========  ====

The leaves carried the waste. Trial a shows that an LVT trunk costs about 70 ps
of insertion, so the trunk stays SLVT. Sizing the leaves by sink count (BUFx4f up
to 10 sinks, BUFx6f above, both LVT) took the estimate from 8.54 to 5.84 mW on
the same tree. On the new RTL the builder's own sink buffer left the leaves under
the gates as BUFx12f, so the sizing runs after the tree on every register leaf.

Without dummy loads the gated branches of the new RTL came 60 ps early (run
cts4, 87.0 ps of skew), and sizing a leaf one step up or down moved its
registers by only 1 to 2 ps. The dummy loads cost 0.09 mW in release 1.0, so they
stay. The early branches were the two lanes' read gates (475 registers each) and
a few hash and issue gates, which the builder hangs three levels below the root.
Each now gets trunk buffers ahead of its clock pin until its registers lie within
8 ps of the domain's median. Eighteen buffers took clk_core from 90.0 to 77.3 ps of
skew at the tree stage, and the routed design reached 69.5 ps.

3 Scan order
============

The chains are stitched again once the trees stand, flops of one leaf net in a
row and the leaves in a serpentine through each chain's band. The tree stage
then needed 439 hold buffers against 3,642 in release 1.0.

4 A fault found by gate-level simulation
========================================

The first full run of this stage (run2) failed eleven of twelve bench runs in
sign-off's gate-level simulation of the final netlist, from every start, while
the synthesised and placed netlists passed. Each edit of the stage applied alone
to a database in a new session passed: the 1.0 tree (cts7), the leaf sizing, the
deeper macro feed and the chain order. With the same edits and the repair in one
session (cts6) the netlist failed. The stage is therefore split: ``cts.tcl`` builds
the trees, sizes the leaves, feeds the macros and orders the chains and writes
``4_1_tree.odb``, and ``cts_repair.tcl`` times that database in a session of its
own, moves the early gates down and repairs timing. The root cause inside the
tool was not found.

5 The one-session netlist checked by equivalence
================================================

For release 1.2 the one-session stage was run again with the current scripts:
``cts.tcl`` followed by the body of ``cts_repair.tcl`` without a new read of the
database, on the placed database of release 1.1 at 4 threads (211 s, 56,594
cells, 436 hold buffers; the split stage gives 56,597 cells and 439). The
two-session result at 4 threads is byte-identical to the flow's at 8 threads.

Each netlist was flattened with the kit's Liberty functions and cut at every
flop, clock gate and macro, whose pins became ports, and Yosys compared them
port by port (``equiv_make``, ``equiv_struct``, ``equiv_simple``). Against the
synthesised netlist the scan inputs and enables have no partner and were left
out (scan_en held at 0). The scripts were run outside the repository and are not
part of the flow.

=========================================  ==========================================
Compared                                   Yosys
=========================================  ==========================================
Synthesised against one-session 4_cts      8,617 of 8,626 proven, the 9 unproven are
                                           ``scan_out[0..8]`` (no chains in synthesis)
Synthesised against one-session 4_1_tree   the same 9 ``scan_out`` points only
Synthesised against one session after      the same 9 ``scan_out`` points only
the global-route repair
Two-session against one-session 4_cts      16,607 proven, 0 unproven
Two-session against a copy with two        16,606 proven, 2 unproven, exactly the
flops' D pins swapped (bad case)           two D pins
=========================================  ==========================================

No command of the one-session stage leaves a net wrong with the current scripts,
so the fault of cts6 does not recur and its cause is still not known. That run
used an earlier chain re-order, which moved the input of a repair buffer that
also drove logic (the comment on ``chain_tail`` in ``scan_restitch.tcl`` gives
the fix); it was fixed in the same change that split the stage and is the likely
cause, but no copy of that version was kept to show it.

The two sessions still differ in timing. On the identical tree database the one
session reports other setup and hold slacks on about 300 register pins (up to
24 ps), because the port budgets count from the mean clock arrival and
``at_mean_arrival`` picks another reference register in the session that built
the tree (``table_unit.claim_release0[2]_reg`` against ``desc_data[74]_reg`` for
clk_core). The fresh session reads the database as sign-off does, so the split is
kept for that reason: the repair sees sign-off's port constraints. Sign-off's
gate-level simulation of the one-session netlist was not run.
