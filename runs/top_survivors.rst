=========================
Top survivors 108 and 110
=========================

After the head wait slots (head wait run record), two control survivors at
the top were neither caught nor argued. Survivor 108 holds the condition of
the first ``if`` of the spine input's forwarding logic at 1, in the logic of
``forward_valid`` alone. Survivor 110 drops ``!command_write`` from the load
condition of ``macro_read`` in lane 2's bank 2. Both were worked out from
the RTL and compared with the design on the bench's twelve runs. No legal
input makes either of them break a rule of the interface or change a
result, so no bench slot was written. The arguments are in the block
specification, section 16.4. The RTL, the bench and its vectors are
unchanged.

Cause
=====

With survivor 108, every configuration beat taken before the data phase
raises ``forward_valid``. A beat that names no lane register (C_INIT, the
common registers other than N_RE, or an unused address) keeps its empty
lane mask, so it enters the spine's beat queue and leaves it with
``in_valid`` at 0 for every lane. The lanes take the same beats as before.
The entry keeps ``lanes_idle`` low for a cycle and restarts the 12-cycle
settle count, so the port opens for the first data beat later when a packet
ends with such beats. The bench's packets end with the ACK and run
registers. Rule RE3 of the WANGARATTA-AIC interface, section 3.1, gives
only a lower bound on that wait, and no rate before edge f other than
consecutive beats within a packet. Those are kept, because each taken beat
writes at most one entry and a lane takes a configuration beat as soon as
it arrives.

With survivor 110, the read data register of the bank also loads in the
cycle after every write command, with the old word that the macro returns
for the written address. The register is used only two cycles after a read
command: by the combine stage of the entry that issued the read, and by the
readout's output register for the beat that issued it. In those cycles it
holds the result of that read with or without the mutant. A forwarded entry
takes its base from the sum, command or write-back register (block
specification, section 7.6). The extra loads therefore reach no output.

Comparison
==========

Scratch copies of the RTL with each mutant, and a copy of the bench that
prints every change of every output port with its cycle, were built with
Verilator and run on all twelve runs beside the unchanged RTL. The clock
gate cell was given a behavioural latch model in these builds. All 36 runs
print ``BENCH PASS``. None of the copies is in the repository.

With survivor 110 the output traces of all twelve runs are identical to the
design's. With survivor 108 the first change in every run is the rise of
``re_tready`` after the first packet, which the following table gives.
Every check of those runs still passes.

============================  ============  ============
Runs                          design        survivor 108
============================  ============  ============
workload and eight others     edge 314      edge 319
repeat                        edge 315      edge 320
reset                         edge 310      edge 315
pressure                      edge 320      edge 326
============================  ============  ============

A bench check of this edge would need an upper bound on the wait in rule
RE3, which the interface does not give.

Results
=======

The sign-off runs on both levels, with the vectors of the head wait run
record, give:

.. code-block:: text

   signoff run signoff/aic.toml --only lock,design,bench,coverage,mutants
   PASS  bench        15 of 15 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  mutants      2 of 2 items passed, 1296 s

   signoff run signoff/aic_lane.toml --only lock,design,bench,coverage,mutants
   PASS  bench        15 of 15 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 424 s

The following table gives their figures. They match those of the head wait
run record, and every survivor now has its reason in the block
specification, section 16.4.

==============================  ===============================
Figure                          result
==============================  ===============================
top mutants, all                28 of 30
top mutants, control            17 of 20 (one more proved
                                equivalent and replaced)
top survivors                   11, 12, 91, 108, 110
top lines and branches          99.50%, 99.08%
lane mutants, all               28 of 30
lane mutants, control           20 of 20 (one more proved
                                equivalent and replaced)
lane survivors                  20, 23
lane lines and branches         99.42%, 99.08%
==============================  ===============================

The twelve runs took 23.4 s of simulation in the top's bench check and
21.2 s in the lane's, by the command's own count, on a machine shared with
other runs.

Not run
=======

The netlist bench, gate-level simulation and the remaining sign-off checks
were not run.
