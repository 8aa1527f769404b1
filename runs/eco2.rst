Functional ECO 2
================

ECO 2 is a functional change made in metal alone on the spare-cell layouts of release 1.3 (run record
*Spare cells*), with sign-off's ``frozen`` check holding the base layers unchanged. Its RTL and bench
changes are patches applied after ECO 1's (``eco/rtl2.patch``, ``eco/tb2.patch``) to copies under
``build/eco2/``; ECO 1's patches stay as they are.

The change
----------

A power-down whose fall of the link states lands between the two beats of a completion line made the
receiver flag the line as a first beat not followed by its second, so software saw ``protocol_error`` on
an abort that the far side did not cause. Now a first beat sets ``protocol_error`` only if the core's
registered ``link_up`` (``link_up_q``) is still high in the cycle after it:

.. code-block:: text

   protocol_error <= (first_valid && !(beat && second) && link_up)
                  || (beat && second && !paired)
                  || (beat && second && paired && !first_usable);

The two other terms already hold ``link_up`` through ``beat``, so the new next state is the old one
ANDed with ``link_up_q``: one two-input gate between the register's present next-state net and its D pin.

The metal-only edit
-------------------

``flow/eco2/edit.tcl`` loads the spare-cell database, records every cell with its master and place (fill
included), runs the change (``flow/eco2/core_edits.tcl``) and checks that no cell changed. The change
finds ``u_cpl_rx.protocol_error`` and its D net (``_031228_``) by query, takes ``link_up_q`` in true
polarity from the inverter on its QN net nearest the flop (``rebuffer95``, net ``net95``), and takes the
nearest free spare AND2 within the plan's reach, ``spare_g01_and2``, 13.4 um from the flop. It lifts
``dont_touch`` on that spare and its tie net, moves A and B off the tie net to ``_031228_`` and ``net95``,
connects Y to a new net to the flop's D, and sets the mark again. Only the four nets whose pins changed
are routed again, by incremental global and detailed route. ``flow/eco2/check.tcl`` then times the change
on OpenROAD's extraction and stops on any miss, because repair could only add or move cells; nothing
missed, so the step writes no repair. The top has no edit of its own: its step reads the ECO'd
partition's views, routes nothing and is checked the same way.

.. list-table::
   :header-rows: 1

   * - Net
     - Before (um)
     - After (um)
     - Layers of its wiring after
   * - ``_031228_`` (old next state), now to the spare's A
     - 8.5
     - 13.8
     - M1 to M6
   * - ``net95`` (``link_up_q`` through ``rebuffer95``), now also to the spare's B
     - 1.5
     - 62.6
     - M1 to M6
   * - ``eco2_protocol_error_next`` (new), spare's Y to the flop's D
     - none
     - 13.3
     - M1 to M4
   * - ``spare_g01_lo``, the group's tie net, two pins fewer
     - 8.6
     - 8.8
     - M1 to M3

No other net of either level changed between the spare-cell DEF and the ECO 2 DEF, and nothing changed on
M7, M8 or M9. ``link_up_q`` sits at x = 84.5 um by its port and the flop at x = 35.3 um, so the link state
has to cross about 50 um whatever spare carries the AND. That leg is longer than the plan's reach, and the
plan asks for a timing check of such a fix: the register's own worst paths on OpenROAD's extraction are

.. list-table::
   :header-rows: 1

   * - ``u_cpl_rx.protocol_error``
     - Spare cells (1.3 base)
     - ECO 2
   * - Setup at SS, from ``link_up_q``
     - +539.7 ps
     - +400.1 ps
   * - Hold at FF, from ``u_cpl_rx.first_usable``
     - +46.1 ps
     - +63.0 ps

The 140 ps are the x1 inverter driving the 61 um of new wire and the AND2, against the 65 to 80 ps that the
plan gives for a spare within reach. The level's worst paths do not move.

A second edit took ``link_up_q`` from its QN net through the group's spare inverter instead
(``spare_g01_inv1`` into the AND2's B), on the reading that QN passes closer to the group. It routed as
cleanly and timed the same (+119.3 ps setup, +11.2 ps hold at the level), but QN's net grew from 14.1 to
77.5 um and the fix took two spares, so the one-spare edit was kept.

Tests
-----

The bench patch adds six tests inside the existing 12 runs, since sign-off allows no more, and tightens
``end_power``, which had only noted ``protocol_error`` after a power-down:

.. list-table::
   :header-rows: 1

   * - Test (run)
     - What it holds
   * - ``cut_power`` (power)
     - A line's beat 0 on the port at each cycle from three before to three after the link states fall,
       at both write-slot phases: the fall and beat cycles exact, every busy stream's error bit as in
       1.2, ``protocol_error`` clear everywhere, a lone second beat on the cut line's tag and index after
       power-up dropped with ``protocol_error`` and its credit (no stale first beat kept), then traffic
       on the same index
   * - ``cut_reset`` (reset_clk)
     - The same sweep with ``rst_n`` from three cycles before to three after beat 0: the states fall at the
       reset's first edge, busy streams end in error, ``protocol_error`` stays clear
   * - ``first_alone`` (reset_pclk)
     - A first beat alone with the link up, its line following one or 20 cycles later, at both phases:
       ``protocol_error`` set, no credit, the real line taken and the stream finished
   * - ``end_zero`` (edges)
     - READ_TIMEOUT = 0 at all 16 tick phases with a status-3 line 1 to 4 and 16 cycles after the
       request; every read times out, ``protocol_error`` judged against the reference model
   * - ``end_max`` (apb)
     - READ_TIMEOUT = 0xFFFF: status-3 lines first, in the middle and last, one held 20,000 cycles on the
       oldest read, which ends with no timeout
   * - ``end_quarantine`` (protocol)
     - All 32 tags quarantined by timeouts, then a status-3 line for each: each sets ``protocol_error``
       and ends nothing, credits come back whole, a later stream gets no read, and ``rst_n`` frees every
       tag

On release 1.2's RTL and on its routed netlists (``make check-eco2-bench-fails``) exactly the tests whose
outcome changed fail, each with its own message and no other error:

.. code-block:: text

   cut_power: beat 0 3 cycles before the link fall, slot phase 0 (tag 0, line 0, beat 0 in cycle 1128): protocol_error 1, expected 0
   cut_power: beat 0 3 cycles before the link fall, slot phase 1 (tag 0, line 7, beat 0 in cycle 15418): protocol_error 1, expected 0
   power-down at offset 3: protocol_error set after the link fell

Only the offset three cycles before the fall changed: the receiver sees a beat two cycles after the port,
and a power-down lowers ``link_up_q`` in the cycle in which the pins show the states low, so beats on the
port in the last two cycles before the fall never reach the receiver. The interface now says so. Every
other test passes on release 1.2 as on ECO 2. A mutant that drops the first term altogether fails
``first_alone``.

Sign-off configuration
----------------------

``signoff/mse_core_eco2.toml`` and ``signoff/mse_top_eco2.toml`` include the locked limits, take the
resynthesized RTL with both patches as ``files.synth``, and freeze ports, pins, pin order, outline, base
layers and clock tree from the spare-cell DEF, with at most 0 cells added, removed, resized or moved.
The first run listed under ``layers`` the layers that the change may use, M1 to M7 and V1 to V6 (run
*eco2-layers*). Sign-off holds the layers listed there and failed on each that the change touched:

.. code-block:: text

   FAIL  frozen       8 of 19 items passed
           fail layer/M1: 4 changes: _031228_ (VIA12 new at 25.515 14.769), eco2_protocol_error_next ...
           fail layer/M6: 2 changes: _031228_ (VIA56 new at 25.596 15.312), net95 (VIA56 new at 25.452 14.48)

The configurations now list the layers held as they were, the grid's M8 and M9 and the vias onto them
(V7, V8); the base layers, cells and fill are held by ``base_layers``. ``frozen`` then passed.

Sign-off's equivalence
----------------------

``equiv`` compares the final netlist with the resynthesized one, register by register. The routed
partition keeps release 1.1's logic but for ECO 1's cones and this change, and resynthesis maps some of it
otherwise. The proof left three registers of the realigner's CRC undecided (runs *eco2-equiv-1 to 4*):

.. code-block:: text

   ERROR equiv        5 of 6 items passed
           error registers: 3 of 13194 registers' next states are undecided: u_realign.u_crc.low_term[18],
           u_realign.u_crc.low_term[4], u_realign.u_crc.low_term[5]

Each is a tree of XOR and OR gates over about 170 inputs, 255 to 297 cells in the netlists, grouped
otherwise in each; the proof's conflict limit (50,000) stops before it tells
them apart. We tried four things. A ``patience`` of 4 changes the proof's time-outs, not its conflict limit:
still three. Listing the three registers as retimed changes nothing in ``equiv``. The equivalence tool on
the whole final netlist against the patched RTL (as CI runs it on the placed base) ended inconclusive
after 694 s ("no relation between the registers was found"), and was not pursued. Synthesis built like release 1.1's (``LIKE``, its operator choices of the
1.1 run) took 33 of 35 operators as 1.1 built them, and left two registers undecided, ``low_term[5]`` and
``[18]``. That synthesis is ECO 2's ``files.synth`` now.

Fifth attempt: built like ECO 1's synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off has proved this layout's logic against one resynthesis already: ECO 1's, which is ``files.synth``
of ``mse_core_eco1`` and ``mse_core_spares``, both of whose ``equiv`` checks passed. ECO 1's and ECO 2's
patched RTL differ only inside ``u_cpl_rx``. The fifth attempt built ECO 2's partition like ECO 1's
synthesis, following the choices file that ECO 1's synthesis run wrote (``make eco2-equiv-like-eco1``, run
*eco2-equiv-5*, in ``build/eco2/like-eco1/``), and ran sign-off's ``equiv`` on it alone. Synthesis followed
33 of the file's 35 operators. The file names each operator by a code; the two that it did not follow are
the same two that it left unfollowed when built like release 1.1, and the new run lists them under new
codes, so synthesis took them for other operators than those of the file. The proof came out worse. Before (release 1.3's run, ``files.synth`` built like
1.1) and after:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 569 s
           error registers: 2 of 13194 registers' next states are undecided: u_realign.u_crc.low_term[18], u_realign.u_crc.low_term[5]

   OPEN  equiv        5 of 6 items passed, 127 s
           error registers: 3 of 13194 registers' next states are undecided: u_realign.u_crc.low_term[18], u_realign.u_crc.low_term[4], u_realign.u_crc.low_term[5]

``points.txt`` in the check's folder lists the same three registers and nothing else. The operators that
the choices file records are sums, products and the like; the undecided registers are CRC terms, XOR
networks that synthesis builds by its general logic optimisation, which the file does not hold (it holds
operators and register polarities). ``make eco2-cones`` (``scripts/compare_cones.py``) shows what changed:
it reduces every gate in front of a register to its support, the set of registers and ports it reads, and
counts how many of the routed partition's supports each netlist shares. Run *eco2-cones*:

.. list-table::
   :header-rows: 1

   * - Register (inputs)
     - Routed partition
     - Release 1.1 synthesis
     - ECO 1 synthesis
     - ECO 2, built like 1.1
     - ECO 2, built like ECO 1
   * - ``low_term[4]`` (170)
     - 280
     - 257 of 257
     - 254 of 257
     - 239 of 257
     - 239 of 258
   * - ``low_term[5]`` (153)
     - 242
     - 221 of 221
     - 221 of 224
     - 197 of 224
     - 198 of 225
   * - ``low_term[18]`` (166)
     - 267
     - 254 of 254
     - 251 of 254
     - 230 of 255
     - 230 of 254
   * - ``low_term[6]`` (157, proved in each)
     - 249
     - 232 of 232
     - 227 of 230
     - 214 of 233
     - 214 of 234

The routed partition holds release 1.1's trees unchanged: every support of 1.1's synthesis is in it (the
layout has more distinct supports than the synthesis; what the layout steps added there was not traced). ECO 1's synthesis groups them almost as 1.1
did, so its proof went through. Both ECO 2 syntheses regroup about a tenth of each tree, whichever choices
file they follow, and the proof then passes or stops on a tree by how far its regrouping reaches. Three
synthesis runs, each from the same script on 4 threads, told where the regrouping comes from (runs
*eco2-order-a* to *c*):

- ECO 1's RTL built again: ECO 1's netlist, byte for byte.
- ECO 1's RTL copied to another folder and built from there: ECO 1's netlist byte for byte again, so
  neither the files' paths nor the run itself draws the trees anew.
- ECO 1's RTL with only ECO 2's change of logic (the ``&& link_up`` term, without the patch's comment
  lines, so that every line number stays as in ECO 1's), built like 1.1: ECO 2's netlist byte for byte,
  with the same 197 and 230 shared supports.

So the one added term in ``u_cpl_rx``, which comes before ``u_realign`` in the level, alone redraws the
order in which synthesis meets the gates of the flat level, and with it the grouping of the CRC's XOR trees,
which no choices file can hold. Synthesis's notes say as much: any change of the text may draw the cells
anew, and a small one only mostly leaves them. What would keep the trees is a base synthesis built module
by module with its borders recorded, so that an edit inside one module leaves the others as they were;
release 1.1's was built flat, so that is for the next base layout, not for this ECO. No seed was tried:
another seed is another draw of the order, not the order of 1.1's text.

The row stays with its best figure, two undecided registers, and ``files.synth`` stays the synthesis built
like release 1.1's.

The two stand in ``signoff/pending`` as a fault of the proof (``tool:``), so ``mse_core_eco2`` ends open,
and ``mse_top_eco2`` with it, since its ``levels`` check needs the partition's verdict. Our stand-in
(``make check-eco2-next-states``, ``scripts/compare_next_states.py``) simulates the routed netlist and the
resynthesized one from the same 16,384 random register states, macro outputs and inputs, with registers
matched by name up to synthesis's suffix and the spare flops left out: all 13,194 next states agree. It is
not a proof, but an XOR tree that differs in any term differs on half of all states. On release 1.2's
resynthesized netlist the same comparison fails on exactly ``u_cpl_rx.protocol_error``
(``make check-eco2-next-states-fails``). Sign-off's ``rtl`` check, which compares the final netlist with
the RTL and rests undecided points on random runs, passed.

Results
-------

Release 1.3's run at ``4a48e62`` (the run of record *Spare cells*) gave:

.. code-block:: text

   SIGNOFF OPEN mse_core_eco2 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mse_top_eco2 (not signed off): 27 passed; failed: frozen, goals; open: levels; not applicable: antenna, rebuilt, faults, record

The partition's ``frozen`` check passed (base layers, M8, M9 and their vias, clock tree, pins and outline
unchanged) with 0 cells added, removed, resized and moved and 4 nets routed again, and only ``equiv``
stayed open on its pending row. At the top, ``frozen`` stopped with an error:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

ECO 2 changes nothing at the top, so its final DEF and netlist equal the spare-cell top's byte for byte,
and the check refuses to compare a layout with itself; its goals then had no figures. That is a limit of the
command, not of the layout, so it went into ``signoff/pending`` as two ``tool:`` rows, with
``make check-eco2-top-unchanged`` standing in (it compares both files, and fails on release 1.2's top,
``check-eco2-top-unchanged-fails``). At commit ``3776a1d``, which adds only those rows and that check, the
top was signed off again on the same build (``make signoff-top-eco2``):

.. code-block:: text

   SIGNOFF OPEN mse_top_eco2 (not signed off): 27 passed; open: frozen, levels, goals; not applicable: antenna, rebuilt, faults, record
   check-eco2-top-unchanged: ECO 2's top DEF and netlist equal the spare-cell top's
   check-eco2-top-unchanged-fails: release 1.2's top DEF and netlist differ from the spare-cell top's

Its ``levels`` check stays open because the partition's run is open. Everything else passed at both levels:
setup +119.7 ps and hold +10.4 ps in the partition, +241.4 ps and +12.1 ps at the top, as on the spare-cell
levels; flat timing +119.3 ps and +11.2 ps in every mode; mixed rails +13.9 ps into and +15.2 ps out of the
partition; port clocks within 2.3 ps (strip) and 8.8 ps (partition); 19 chains shifted, longest 832; the
rail-off simulation with all 19 ``scan_out`` bits low; MBIST 9 of 9 (``make own-checks-eco2``). Read and
write rates are 99.64% and 99.76%; coverage 100% of lines and 99.8% of branches in the partition; mutants
27 of 30 (the same three survivors as 1.1) and 20 of 20, with four of ``mse_cpl_rx`` among those drawn (three caught, one proved equivalent).

Release 1.3.1: the top's configuration and the whole run again
--------------------------------------------------------------

ECO 2 edits nothing at the top, so ``frozen`` there had nothing to compare, and its refusal was right: the
two ``tool:`` rows on ``mse_top_eco2`` named no fault of the command. ``mse_top_eco2`` now signs off the top
that is handed off with the ECO, the spare-cell top's layout (ECO 2's top run writes it again byte for byte)
read with ECO 2's partition views and GDS, and carries no ``[frozen]`` table and no ECO goals; its comment
says why. The metal-only claim stands on the partition's ``frozen`` check and goals, the top's identity with
the spare-cell top on ``make check-eco2-top-unchanged``, which stays in ``make signoff`` with its planted
fault. The two rows went; the partition's row stays with its best figure and now lists all five attempts.

One ``make -k signoff SIGNOFF_FLAGS=--record`` from a clean checkout at ``8a6fbf5`` (153 minutes, exit 0;
run *release-1.3.1*) rebuilt every level and gave:

.. code-block:: text

   SIGNOFF PASS mse_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mse_core_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mse_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mse_core_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mse_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN mse_core_eco2 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mse_top_eco2 (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  equiv        5 of 6 items passed, 520 s
           error registers: 2 of 13194 registers' next states are undecided: u_realign.u_crc.low_term[18], u_realign.u_crc.low_term[5]
   N/A   frozen       the configuration freezes nothing
   OPEN  levels       0 of 1 items passed, 0 s
           fail mse_core: build/signoff/mse_core_eco2/report.json says OPEN [open: listed at the block's level]

The top's ``levels`` is open only because the partition's run is. Every recorded figure equals release
1.3's (``--record`` left ``runs/signoff.csv`` unchanged), and the own checks repeated release 1.3's
figures: flat timing passed in every mode at SS and FF, mixed rails +13.9 ps into and +15.2 ps out of the
partition, 19 chains shifted (longest 832), MBIST 9 of 9, SLVT 0.7% and 0.1%, every next state equal on
16,384 random states and the top's DEF and netlist equal to the spare-cell top's, each with its planted
fault failing. ``make handoff`` and ``make handoff-fails`` passed on the same build (SDC read-back setup
within +0.369 ps at SS and -0.219 ps at FF, hold exact; parasitics equal to sign-off's).
