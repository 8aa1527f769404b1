Functional ECO 1
================

Release 1.1 is frozen: its RTL, bench, constraints and flow scripts stay as they are, and ``make`` still
builds its databases. ECO 1 brings two functional changes to it as scripts on those routed databases,
with the RTL and bench changes as patches in ``eco/`` that make applies to copies under ``build/eco1/``.
Each changed level has its own sign-off configuration (``signoff/mse_core_eco1.toml``,
``signoff/mse_top_eco1.toml``) with the same limits, a ``[frozen]`` table that starts from the level's
1.1 final layout and keeps its ports, pins, pin order, outline, placement and clock tree, and the ECO's
own goals.

The changes
-----------

*Change 1, in the partition.* A completion line of status 3 ends its read (*Migration stream engine
interface*, section Completion timing). The window marks the read's tag as ended when it writes that
line, in step with the line's filled bit, and the drain then takes the read's missing lines as filled
and failed. The receiver drops every later line of an ended tag, also in the cycle or two in which the
status-3 line waits for its write slot. The patch (``eco/rtl.patch``) adds 34 registers
(``u_reorder.tag_ended[31:0]``, ``u_cpl_rx.line_end``, ``u_cpl_rx.first_status_end``) and changes the
next state of two (``u_cpl_rx.first_usable``, ``u_reorder.probe_quarantine``); it was written so that no
other register's function changes, which keeps the cones to copy small.

*Change 2, at the top.* An AND2 of ``test_mode`` and the chain's last flop now sits ahead of the port
buffer of each of the strip's three scan outputs, as the partition's chains have in the strip's clamp,
so all 19 ``scan_out`` bits are low while ``test_mode`` is low. The RTL already ties ``scan_out[2:0]``
to 0, so this change has no RTL patch; the top's sign-off now compares ``scan_out`` with ``test_mode``
held at 0.

How the cones were found and copied
-----------------------------------

No tool computes a functional patch, so ``flow/eco1/cones.py`` works from two netlists: the 1.1 routed
partition and the patched RTL synthesized as 1.1's was (``make eco1-synth``, which is also the ECO's
``files.synth``). It simulates both on the same 4,096 random states of every register (matched by name),
macro output and input, with ``scan_en`` and ``test_mode`` at 0, and takes a register as changed when
its next state differs or when only the new netlist has it. It found exactly the two changed and 34
added registers. Each of their cones is then copied from the new netlist back to register, macro and
port nets (and their buffers), which both netlists share by name, and the routed netlist's gates that
then drive nothing are swept.

The partition's ECO (``make eco1-core``) runs in three steps, each saving a database:

#. ``flow/eco1/edit.tcl`` on the 1.1 final database: remove the fillers, make the edits, start each new
   cell at the mean of the placed pins on its nets and legalize with every other cell locked, hang each
   new flop on the nearest clock leaf under the same gate, stitch each new scan flop into a chain, check
   that no cell of 1.1 moved, and route only the touched nets (``global_route -start_incremental``,
   ``odb::dbWire_destroy``, ``-end_incremental``, ``detailed_route``), then fill again.
#. ``flow/eco1/repair.tcl`` on OpenROAD's extraction of that layout, as the 1.1 ECO stage does: repair
   only below the 1.1 margins (setup 0, hold 11 ps), with the 1.1 cells held as they are, so that repair
   only adds buffers and legalization moves only those.
#. ``flow/eco1/final.tcl``: the final database, DEF, netlist and OpenROAD's extraction, then the GDS and
   the partition's views, one corner a session.

The top's ECO (``make eco1-top``) runs the same three steps on the 1.1 top with the ECO'd partition's
views; its edits are ``flow/eco1/top_edits.tcl``, which finds each chain's last net from its port.

Runs
----

*eco-cones-1* cut the copied cones at any net whose simulation signature equalled (or inverted) a net of
the routed partition: 208 cells added, 29 removed, and the layout tool read setup +119.5 ps and hold
+11.2 ps after the repair step. Sign-off's equivalence failed it:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail registers: 10 of 13194 registers' next states differ from the synthesised netlist:
           u_reorder.tag_ended[0], u_reorder.tag_ended[13], u_reorder.tag_ended[14], ...

Ten of the 32 new ``tag_ended`` registers had taken a net that agreed with the needed one on 4,096
random states but not on all: the clear and set terms of a tag decode are rare events, and random
signatures miss functions that differ only on rare inputs. A second seed in our own simulation did not
show the difference either. The cones now stop only at register, macro and port nets, whose match is by
name and exact. That costs 700 cells instead of 208 and sweeps 342 instead of 29, within the ECO's
1,000.

*eco-cones-2* (whole cones) passed equivalence, but its parasitics failed and the power run stopped:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 103 of 53740 loaded nets have no or partial parasitics (unrouted or open?): ...
   ERROR power        0 of 1 items passed
           error run: the parasitics do not fit the layout (net u_reorder.tag_ended\[5\]$_DFFE_PP_ not found)

The new flops had been created with bare brackets in their names, where the database keeps a bus bit's
brackets escaped, so the extracted SPEF named pins that the netlist lacked. The edit step now gives new
cells the database's form of their names. The 34 new flops were also stitched ahead of the nearest flop,
which put 18 of them onto one chain (841 flops); the edit step now traces the chains and picks, among
the 40 nearest flops, the one on the shortest chain.

Results
-------

*eco1-release* is release 1.2's run: a clean checkout at ``c4ee335``, ``make -k signoff
SIGNOFF_FLAGS=--record`` (80 minutes), then ``make handoff`` and ``make handoff-fails`` on the same
build. All four configurations gave SIGNOFF PASS, in this order:

.. code-block:: text

   SIGNOFF PASS mse_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mse_core_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mse_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The rebuilt 1.1 base wrote the same figures into ``runs/signoff.csv`` as release 1.1 had recorded (its
rows are unchanged), which shows that the ECO starts from release 1.1. The own checks on the ECO'd design
(``make own-checks-eco1``) passed and each planted fault failed, and the hand-off checks passed with their
planted faults failing. Excerpts of the four reports are in ``excerpts/``.

The ECO's figures, from sign-off's ``frozen`` check and goals:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets routed again
   * - ``mse_core``
     - 724 (limit 1,000): 700 in the copied cones, 34 of them flops, and 24 buffers of the repair step
       (6 for slew, 18 for hold)
     - 342, the swept gates of the two changed registers' old cones
     - 0
     - 0 (limit 0)
     - 1,967
   * - ``mse_top``
     - 3 (limit 20), the AND2 gates
     - 0
     - 0
     - 0 (limit 0)
     - 8

Macros, pins, pin order, outline, placement and clock tree are unchanged but for the listed exceptions (the
34 new flops on clock leaves, the 342 swept gates), and the top's bump sources are the same. The new flops
joined four of the partition's chains, which now hold 831, 832, 832 and 831 flops (823 before; the
others 823 and 815), 13,194 flops in all.

Worst paths, sign-off at SS (setup) and FF (hold), functional mode:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.1
     - 1.2
   * - Partition setup, ``u_realign.merge_select[0]`` to ``u_realign.dst_line[4][57]``
     - +120.0 ps
     - +119.7 ps
   * - Partition hold, ``u_cpl_rx.line_data[251]`` to the reorder macro's ``wd_in[123]``
     - +10.4 ps
     - +10.4 ps
   * - Top setup, ``ack_data[21]`` to ``u_port_regs.core_ack_data[21]``
     - +241.6 ps
     - +241.7 ps
   * - Top hold, ``u_cdc.timeout_last[17]`` to ``u_cdc.status_q[3]`` (SI)
     - +12.1 ps
     - +12.1 ps
   * - Flat, every mode
     - +119.5 ps, +11.2 ps
     - +119.3 ps, +11.2 ps

The changed and added registers' own worst paths (the layout tool's timer on OpenROAD's extraction of
each level's final layout):

.. list-table::
   :header-rows: 1

   * - Registers
     - 1.1 setup, hold
     - 1.2 setup, hold
   * - ``u_cpl_rx.first_usable``
     - +218.3 ps, +54.0 ps
     - +164.7 ps, +59.0 ps
   * - ``u_reorder.probe_quarantine``
     - +490.0 ps, +53.9 ps
     - +404.6 ps, +64.9 ps
   * - ``u_reorder.tag_ended[*]`` (new)
     - not in 1.1
     - +450.6 ps, +40.9 ps
   * - ``u_cpl_rx.line_end`` (new)
     - not in 1.1
     - +758.0 ps, +26.5 ps
   * - ``u_cpl_rx.first_status_end`` (new)
     - not in 1.1
     - +812.9 ps, +17.9 ps

The copied cones cost ``first_usable`` 54 ps of setup, far from the level's worst path. Before its repair
the edit step's layout read hold -3.4 ps on the new short scan stitches into the new flops (for example
``u_reorder.tag_end[28][3]`` to ``u_reorder.tag_ended[21]``), and 195 slew or load faults; the repair
step cleared both with its 24 buffers.

What did not pass the first time is in *Runs* above: the signature-cut cones (equivalence) and the bare
bus-bit names (parasitics, power). Nothing stays open. Not run: a hold census of the ECO'd levels by
``make hold-census`` (the hold cells were counted in the routed netlist), and READ_TIMEOUT = 0 in the
bench.
