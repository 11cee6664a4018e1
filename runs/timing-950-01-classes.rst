..
   ==========================================================================
   timing-950-01-classes.rst  Release 1.1 layout timed at 1,052 ps by class
   ==========================================================================

1 Run
=====

The release 1.1 A0 database (eco-05, build inputs of commit 4617149) was timed
at the 950 MHz core period with sign-off's own set-up: ``signoff run
signoff/pfu-950.toml --only timing`` (run meas-950) extracted it and timed both
modes at every corner. Its SS extraction and exported layout were then read by
``make timing-classes CLASS_SIGNOFF_DIR=build/signoff/meas-950`` (SS, 5% OCV,
35 ps setup uncertainty, scan flops and clock gates in), which lists every
failing setup endpoint, groups it by path class and expands the twenty worst
core paths. Sign-off's line and the script's own totals agree.

::

   fail setup/func/SS: -0.11755 ns (at least 0), sorter.ranker.new_entry[51]_reg/QN to
     sorter.ranker.entry[7].storage.gate.gate/ENA; 2914 of 16755 endpoints miss, by 132.9 ns in all
   timing_classes: clk_core period 1052.0 ps
   wns max -117.55
   tns max -132925.25

Hold at FF (+4.1 ps), the hub clock and shift mode met their limits.

2 Failing endpoints by class
============================

The classes are those of ``flow/timing_classes.py``, first match wins. WNS is
the class's worst endpoint and TNS the sum over its failing endpoints.

::

   class                                 WNS (ps)   TNS (ns)  failing  worst endpoint (from)
   hub side                                     -          -        -  none listed
   ranker entries and gates                -117.5     -62.42     1281  sorter.ranker.entry[7].storage.gate.gate/ENA (from sorter.ranker.new_entry[51]_reg/QN)
   hand-off slots                          -102.9      -7.11      307  sorter.handoff.slot[7].storage.gate.gate/ENA (from handoff0_valid[0]_reg/QN)
   walker counts and visits                 -96.7      -1.41       39  table_unit.walker.ranker_free[5]_reg/D (from table_unit.walker.buffer_free[2]_reg/QN)
   hash multiplier                          -79.7      -1.81       29  front.hash_mult[49]_reg/D (from front.queue1/count[0]_reg/QN)
   hash stages                             -111.8     -18.87      351  front.hash_unit[0].hash/level4.in0[28]_reg/D (from front.ingress.port_register[0].tile[17]_reg/QN)
   issue queue slots and entries           -112.9     -40.78      879  front.queue0/slot[5].gate.gate/ENA (from front.hash_unit[0].hash/stage2_valid_reg/QN)
   port registers and ready                 -24.6      -0.02        1  front.ingress.port_register[3].gate.gate/ENA (from smp3_valid)
   victim choice and table write data       -31.6      -0.05        4  table_unit.lane0.way[2].ram.macro/wd_in[21] (from table_unit.lane0.forward_same_reg/QN)
   L2 way sums and forwarding               -78.6      -0.42       19  table_unit.lane0.way_sum_full[0]_reg/D (from table_unit.lane0.way[0].ram.macro/rd_out[51])
   other lane registers                     -19.6      -0.03        4  table_unit.lane1.read_tile[16]_reg/D (from front.hash_unit[0].hash/stage2_valid_reg/QN)
   output ports                                 -          -        -  none listed
   all                                     -117.5    -132.93     2914

3 Twenty worst core paths
=========================

Launch and capture are the clock arrivals at the launching register and at
the capturing pin, in ps from the clock edge. Cell and wire are the sums of
the data path's cell delays (clock to output included) and wire delays. The
full reports with every stage are in ``build/meas-950/worst_paths.rpt``.

::

   rank    slack   launch  capture  cells  cell ps  wire ps  start to end
      1   -117.5    303.1    159.3     17    903.9     34.6  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[7].storage.gate.gate
      2   -112.9    299.0    187.9     17    928.2     15.6  front.hash_unit[0].hash/stage2_valid_reg to front.queue0/slot[5].gate.gate
      3   -111.8    291.8    237.3     17   1020.8     38.2  front.ingress.port_register[0].tile[17]_reg to front.hash_unit[0].hash/level4.in0[28]_reg
      4   -111.7    303.1    250.4     19    999.6     64.1  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[46]_reg
      5   -111.5    303.1    255.3     19   1001.2     69.4  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[55]_reg
      6   -111.3    303.1    253.4     19   1000.0     67.5  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[53]_reg
      7   -111.3    303.1    254.8     19   1000.9     68.7  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[54]_reg
      8   -110.9    303.1    252.7     19   1000.0     65.9  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[51]_reg
      9   -110.9    303.1    254.1     19   1000.1     68.1  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[52]_reg
     10   -110.8    303.1    255.8     19   1000.8     70.1  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[57]_reg
     11   -110.8    291.8    237.4     18   1034.0     34.4  front.ingress.port_register[0].tile[17]_reg to front.hash_unit[0].hash/level4.in0[30]_reg
     12   -110.7    303.1    253.8     21   1015.2     54.4  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[14].next[61]_reg
     13   -110.6    303.1    256.3     19   1000.9     71.0  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[61]_reg
     14   -110.6    303.1    253.7     21   1015.1     54.3  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[14].next[60]_reg
     15   -110.4    303.1    256.2     19   1000.7     70.8  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[60]_reg
     16   -110.1    303.1    255.6     19   1000.2     69.8  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[56]_reg
     17   -109.9    303.1    256.0     19   1000.3     70.3  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[58]_reg
     18   -109.8    303.1    253.6     21   1014.9     53.6  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[14].next[59]_reg
     19   -109.8    303.1    251.7     19    999.3     62.0  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[49]_reg
     20   -109.8    303.1    256.1     19   1000.3     70.4  sorter.ranker.new_entry[51]_reg to sorter.ranker.entry[15].next[59]_reg

The worst three paths, one of each of the three largest classes, read as
follows in the tool's report.

* Ranker: ``new_entry[51]_reg`` (SDFHx1 RVT, clock to output 126.1 ps at 80 ps
  slew) drives a BUFx5 of 29 loads (50.1 ps), then the 16-bit priority compare
  as a chain of five MAJx2 (46 to 66 ps each), four more gates of the select,
  an OR2 of seven loads and an OR3 into the entry's clock-gate enable. The
  launching register sits behind the new entry's clock gate and its own tree
  (303.1 ps), while the capturing clock gate is clocked at 159.3 ps, so the
  path has 143.8 ps less than a period before any logic.
* Issue: ``stage2_valid_reg`` of hash 0 feeds the per-half counts (XNOR2,
  MAJx2 and XOR2 levels), the advance compare, a BUFx3 of 18 loads and two
  AND3 into the slot clock-gate enable of queue 0 (111.1 ps of skew the same
  way).
* Hash: the port register ``tile[17]`` (clock to output 145.5 ps at 151 ps
  slew) fans out through two buffers to the Booth rows and eleven XOR2 and
  XNOR2 levels of compressor levels 1 to 3 (45 to 60 ps each) into the H1
  register.

Almost every cell on these paths is RVT: the threshold recovery of release
1.1 left 55,275 RVT, 1,150 LVT and 436 SLVT cells.

4 Threshold probe
=================

A probe script on the same database and extraction (not part of the flow)
swapped every logic cell and register on each path below 0 ps to the next
faster threshold of the same footprint, round by round, with the clock
network, clock gates and macros left alone.

::

   start wns -117.5 cells 56861 R 55275 L 1150 SL 436 (0.8%)
   round 0 paths 2914 swapped 10984 wns -61.0 tns -521.3 cells 56861 R 44510 L 11696 SL 655 (1.2%)
   round 1 paths 43 swapped 575 wns 0.0 tns 0.0 cells 56861 R 44093 L 11955 SL 813 (1.4%)

Every class closes in the layout by threshold alone, with SLVT at 1.4% of cells
against the specification's 32%, and without a new wire. The pipeline change
that the plan holds in reserve for the hash (a third hash stage on the seventh
edge) is therefore not needed at 1,052 ps, and the RTL stays that of release
1.1. The probe did not repair hold or count power, so the flow's ECO stage
takes the same step at a target of +10 ps and repairs hold and recovers power
after it (record timing-950-02).

5 Not checked
=============

The probe's power and hold were not measured. The clock-gate enable skew of
the ranker and the queues (section 3) was not changed; useful skew was not
needed.
