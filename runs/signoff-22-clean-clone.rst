..
   ==========================================================================
   signoff-22-clean-clone.rst  make signoff from a clean clone at the ring
                               set-up RTL, and the release runs
   ==========================================================================

1 Make signoff from a clean clone
=================================

Run signoff-22 is ``make signoff`` in a clone of commit 7dd6b98 made in a folder
beside the lock, so the command's lock check ran in it, with an empty build
folder (a link to an empty cache folder), an empty HOME and the default 8
threads. Commit 7dd6b98 has the RTL and flow of eco-09 and compact-06 and differs
from 567b9a1 only in documents. The run took 2 h 52 min and ended with
``make signoff: failed: first: signoff``.

* Both outlines rebuilt every A0 stage from synthesis, the A1 ECO on each and
  the hand-off views of both revisions. The first outline's ECO stage routed
  in one pass with its two reroute nets (no DRT-1231).
* The placement, tree and routing checkpoints, and the final DEFs of A0 and A1
  of both outlines, are equal byte for byte to those of eco-09, compact-06,
  a1-eco-08 and a1-c-03 in the working tree. The GDS files are of equal size
  and differ only in their BGNLIB and BGNSTR records (173 and 171 structures),
  which hold dates: every other record is equal.
* Seven of the eight sign-off runs ended SIGNOFF PASS, each with the figures of
  its record run (setup, hold, logic power and drop equal to the last digit):
  ``pfu`` and ``pfu-950`` 30 passed, ``pfu-a1-950`` 31, ``pfu-c`` and
  ``pfu-c-950`` 30, ``pfu-c-a1`` and ``pfu-c-a1-950`` 31.
* ``pfu-a1`` was killed by the kernel's out-of-memory killer after its design
  check, 142 s into the run. Both outlines had reached their sign-off runs
  together, so four ran at once and the machine's 48 GB ran out; the killed
  process held 7.0 GB, and the command's own process of each run held 6 to 8
  GB when three ran later. That one run was then made alone in the clone with the same command
  (``make signoff-run-pfu-a1``): SIGNOFF PASS, 31 passed.
* Every project check of both outlines passed, each with its bad cases:
  check-floorplan, spare-coverage, scan-check, xprop-check, clock-check
  (clk_core insertion 341.1 ps, skew 65.2 ps on the first outline), vt-check,
  layer-check, utilization-check, victim-paths and its bad cases,
  test-a1-eco-cells, gds-xor (metal and via layers only, both outlines) and its
  bad cases, power-breakdown at both grades and its bad cases, and
  test-a1-map-nets. The shared checks passed: test-a1-bench, both proofs,
  pin-order-check and its bad cases. The outline checks that were not run on
  compact-06 (runs/ring-01-setup.rst, section 6) ran here on the compact
  outline, whose final DEFs equal compact-06's and a1-c-03's, and passed.

Since commit ce991e6 the outlines take turns for their sign-off runs, so that no
more than two run at once. ``make signoff`` has not run whole with that change.

2 Release runs
==============

``signoff run signoff/NAME.toml --release`` ran 4 jobs each, two at a time, on
the clone's databases, with nothing open (``signoff/pending`` empty); the run of
``pfu-c-a1`` ran in the working tree at commit 6398d61, on the databases of
a1-c-03, whose final DEF equals the clone's.

=================  ============================================================
Config             Result
=================  ============================================================
``pfu``            SIGNOFF PASS, 30 passed; goals 4 of 4; logic_power_mw 7.63
``pfu-950``        SIGNOFF PASS, 30 passed; goals 4 of 4; logic_power_mw 8.47
``pfu-a1``         SIGNOFF PASS, 31 passed; goals 8 of 8; logic_power_mw 7.24
``pfu-a1-950``     SIGNOFF PASS, 31 passed; goals 8 of 8; logic_power_mw 8.03
``pfu-c``          SIGNOFF PASS, 30 passed; goals 4 of 4; logic_power_mw 7.54
``pfu-c-950``      SIGNOFF PASS, 30 passed; goals 4 of 4; logic_power_mw 8.37
``pfu-c-a1``       SIGNOFF PASS, 31 passed; goals 8 of 8; logic_power_mw 7.15
``pfu-c-a1-950``   SIGNOFF PASS, 31 passed; goals 8 of 8; logic_power_mw 7.93
=================  ============================================================

A release run leaves out the extra bench (``ring_hub_reset`` and
``ring_resize``), which only the coverage and mutant checks of a normal run
take; both ran in ``make bench`` and ``make a1-bench``. The mutant survivors are
the two of earlier releases: ``front.ingress.ready`` stuck at 0 in the draw,
proved equivalent by ``make proof``, and ``config_apply`` inverted in the control
draw, proved equivalent at the specified clocks only by ``make
proof-config-apply``.

A third release run started beside two others (``pfu-a1``, 18:27) was stopped by
hand with 8 GB of the machine left free, and run again later two at a time.
