First mutants check
===================

Once the four bench runs passed, sign-off's mutants check was run on the top
(``signoff run signoff/fxs_top.toml --only mutants``, 1,032 s at four threads). It drew 30
mutants over all modules and 20 in control logic::

  FAIL  mutants      0 of 2 items passed, 1032 s
        fail all: 66.667 % (at least 85), 20 of 30 caught
        fail control: 50 % (at least 70), 10 of 20 caught

The survivors were in the group registers (a counter clear, the region table's row
address), the pacing state memory's data, the APB bridge's reset paths, the resize
sequencer's setpoint release, the overhead inserter's capture of CR, and scheduler and
buffer internals. New checks in the existing runs read back every region and target
table entry of every group after writing two patterns, read all eight counters of a
group exactly after injected drops and after a clear, and follow one client's integrator
exactly over several visits. On copies of the RTL changed by hand they catch four of
the survivors (the counter clear, the integrator bit, and two forms of the region table
addresses). The bench then took 15.6 s in place of 12.9 s.

The check run by CI on that commit then caught 23 of 30 (76.7%) in the general draw and
still 10 of 20 in control logic, which signoff/pending lists. Not answered yet: the scheduler and buffer internals, the
resize hold, the overhead capture, and the APB bridge around a reset release, where the
interface does not yet say what an access started in the first pclk cycles after rst_n
is released must return.
