Both levels: mutants of the bench
=================================

The sign-off command's ``mutants`` check draws 30 mutants over all modules and 20 in control logic at
each level, and counts those that make some bench run fail. In the last whole sign-off (Whole sign-off
of both levels) the partition caught 26 of 30 and 20 of 20, and the top 29 of 30 and 20 of 20. Both
passed their bars (85% and 70%), but five mutants survived. We studied each one by applying it by hand
to a copy of the RTL outside the repository, with the assertions compiled out as the command does, and
running all bench runs in Verilator. All passed, so none of the survivors was seen.

Read timer (partition, mutant 16)
---------------------------------

The mutant forces bit 6 of the read timer's tick count high in every cycle out of reset, so the count
skips 64 ticks at every carry out of bit 5 and a read whose wait spans such a carry times out early.
The interface gives the timeout as a window 16 cycles wide, so the bench held each timeout only loosely
and no run waited across a carry. The *Migration stream engine specification* now gives the exact cycle
of a read timeout (section Read failures), and the reference model predicts it from the cycle in which
the partition left reset, which the bench takes from the rise of the link states. The new run
``+test=timeout`` grants request credits in chosen cycles, so that a one-line read issues at each of the
16 phases of the tick, and returns the line with its beat 0 in the last cycle that beats the predicted
timeout (the read must complete) or in the next cycle (it must fail). Two more reads wait across a
carry out of bit 5, and the mutant fails both:

.. code-block:: text

   ERROR 16879 ns: timeout probe 32: request in cycle 16718 at phase 9, tick 1021, timeout due in
     cycle 16774, line on the port in cycle 16768: the read timed out before its line

As a planted check of the run, a tick divider reset to 1 instead of 0 moved timeouts a write slot
early and failed 14 probes with "the read timed out before its line", and one reset to 14 moved them a
slot late and failed 14, 12 of them with "the read did not time out". A tick
count reset to 64 instead of 0 changes nothing at the ports, because the timer compares differences of
the count, and it passes.

Abort report after a stream's end (top, mutant 9)
-------------------------------------------------

The mutant holds bit 3 of ``u_cdc.loaded_d3`` at 0, the third delayed copy of stream 3's busy view on
the pclk side, which reports a stream as aborted when ``rst_n`` is seen at pclk three cycles after its
view fell and no end was reported meanwhile. That happens when a stream's done event waits behind the
handshake of the stream's previous event and ``rst_n`` then takes it away. The bench allowed a stream
that completed within 200 cycles of the link's fall to report neither DONE nor ERR, although the
interface requires exactly one, so a lost report went unseen. The bench now requires one of them, and
``+test=reset_clk`` has a new sweep: for each stream, two one-line descriptors, the second loaded just
after the first ends, the first's DONE read and cleared, and ``rst_n`` 20 to 38 cycles after the
second's last ACK. For every stream, three of these resets are reported only through the third copy and
two only through the second and third. The mutant fails three of them, all on stream 3:

.. code-block:: text

   ERROR 15939 ns: stream 3 func 3c: neither DONE nor ERR

With ``rst_n`` 0 to 13 cycles after the second descriptor's last ACK, the unchanged design itself
reports neither bit for the second descriptor, because the first end's report, still within the four
pclk cycles of ``ended_d1`` to ``ended_d4``, stands for both. The bits belong to the stream, which did
report an end, so the sweep starts at 20 cycles, and the *Migration stream engine interface* now states
the case (section IRQ_STATUS and IRQ_ENABLE).

Survivors that no test can catch
--------------------------------

``rtl/mse_realign.sv:352`` (partition, mutant 20) inverts bit 0 of ``PHASE_TOKEN`` in the marker's
choice between flush and token, so the test reads ``merge_phase == 3``, a value the phase never takes.
The realigner enters ``PHASE_TOKEN`` only by a flush step, and that same step clears the stream's
``end_held`` bit, so in ``PHASE_TOKEN`` the other term ``!current_end_held`` is always true and the
choice is the same. A copy that compared both choices on every marker found no difference in any run.

``rtl/mse_ack_tracker.sv:162`` (partition, mutant 28) inverts bit 4 of the next value of ``next_q``,
reset included, so ``next_q`` resets to 16 and bit 4 then toggles every cycle. The sender reads
``next_q`` only in write slots (``phase_q`` high), both for a new line's sequence number and slot and
for a stream's done point, and both ``phase_q`` and the toggle start from the same reset, so in every
write slot ``next_q`` holds its true value. The RTL's own ``window_bound_check`` assertion catches it at
once, but the command compiles assertions out. From a start without reset, as the command's proof
assumes, the phase is the other way round, which is why the proof did not close. A copy with a shadow
counter of the true value found ``next_q`` never off by more than bit 4, and never wrong in a cycle
that sends a new line or takes a stream's end.

``rtl/mse_sram_256x64.sv:26`` (partition, mutant 6) inverts the clock of the metadata macro. The
testbench's notes (*Testbench*, section Faults that a zero-delay simulation cannot see) give the cycle
by cycle reason that no zero-delay simulation sees it. We checked the sign-off timing instead: a timing
run at SS on the routed partition of the last whole sign-off, with its parasitics, ideal clocks and a
generated clock inverted at ``u_sender.u_meta.u_macro/clk``, gives -145.8 ps on the worst path into the
macro and -338.4 ps on the worst path out of it, against +354.2 ps and +161.6 ps as built. The netlist
MBIST simulation was not run with the fault.

Result
------

The bench and the mutants check ran at both levels at commit ``3cba2a5`` on branch ``mutants``
(``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``, 4 cores). All five
groups passed at both levels. The twelve bench runs, the Verilator build included, took 40 s, and
coverage is unchanged at 100% of lines and 425 of 426 branches in the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Survivors before
     - Survivors after
   * - ``mse_core``
     - all
     - 26 of 30
     - 27 of 30
     - 6, 16, 20, 28
     - 6, 20, 28
   * - ``mse_core``
     - control
     - 20 of 20 (1 equivalent)
     - 20 of 20 (1 equivalent)
     - none
     - none
   * - ``mse_top``
     - all
     - 29 of 30
     - 30 of 30
     - 9
     - none
   * - ``mse_top``
     - control
     - 20 of 20 (1 equivalent)
     - 20 of 20 (1 equivalent)
     - none
     - none

.. code-block:: text

   mse_core  PASS  mutants  90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
             16,all,caught,test=timeout,"rtl/mse_reorder.sv:98: bit 6 of the value after ..."
   mse_top   PASS  mutants  100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
             9,all,caught,test=reset_clk,"rtl/mse_cdc.sv:354: bit 3 of the value after ..."

The new runs were not run on the netlists (the command's ``gatesim`` group), which the next whole
sign-off covers.
