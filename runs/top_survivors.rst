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

Survivor 108 caught
===================

Rule RE3 of the WANGARATTA-AIC interface, section 3.1, now gives the edge
at which ``re_tready`` rises after a configuration packet. With the
packet's last beat taken at edge c and the last beat to a lane register at
edge w, the port is 1 again at the later of c + 3 and w + 17, and 0 at every
edge in between. The block specification, section 3.1, derives these edges
from the port register, the beat queue and the 12-cycle wait. The
testbench checks the rule after every packet and fails with an ``RE3``
message. The pressure run gained a packet of ignored beats alone ahead of
its last slot (``model/gen_cases.py``, ``tests/cases/pressure.txt``), so
the c + 3 term is reached as well. The RTL is unchanged.

A copy of the bench that printed each check showed 92 checks over the
twelve runs, 91 bound by w + 17 and one, in the pressure run, by c + 3.
With a scratch copy of the RTL that holds the mutant's condition at 1, all
twelve runs fail on rule RE3 alone, with 1 to 20 errors each, for example:

.. code-block:: text

   ERROR test=workload cycle=313: RE3: re_tready 0 at edge 313, after the packet that ended at edge 302 and a lane register beat at edge 296

Bench copies with w + 18 and with c + 4 fail the pressure run with
``re_tready 1 at edge ..., before edge ...``, at each of the four checks
there that w + 17 binds and at the one that c + 3 binds. None of these copies is in the repository.

The sign-off runs give:

.. code-block:: text

   signoff run signoff/aic.toml --only lock,design,bench,coverage,mutants
   PASS  bench        15 of 15 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 1100 s

   signoff run signoff/aic_lane.toml --only lock,design,bench
   PASS  bench        15 of 15 items passed, 81 s

   signoff run signoff/aic_lane.toml --only lock,design,bench,coverage,mutants
   PASS  bench        15 of 15 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 596 s

The draws are unchanged at both levels, and top mutant 108 is caught by the
back_to_back run. Every lane mutant keeps its earlier verdict. The
following table compares the figures with those above.

==============================  ==================  ==================
Figure                          before              after
==============================  ==================  ==================
top mutants, all                28 of 30            28 of 30
top mutants, control            17 of 20            18 of 20
top survivors                   11, 12, 91, 108,    11, 12, 91, 110
                                110
top lines and branches          99.50%, 99.08%      99.50%, 99.08%
lane mutants, all               28 of 30            28 of 30
lane mutants, control           20 of 20            20 of 20
lane survivors                  20, 23              20, 23
lane lines and branches         99.42%, 99.08%      99.42%, 99.08%
top bench simulation            23.4 s              24.0 s
lane bench simulation           21.2 s              22.6 s
==============================  ==================  ==================

The simulation times are the command's own count, on a machine shared with
other runs. The lane's second run took 25.1 s.

The netlist bench, gate-level simulation and the remaining sign-off checks
were not run.
