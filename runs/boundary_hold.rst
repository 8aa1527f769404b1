Top: hold at the partition's pins with the rails apart
======================================================

``VDD`` (the strip) and ``VDDM`` (the partition) come from separate regulators, so one rail can sit at
its upper tolerance while the other sits at its lower one. The flow's corners keep both rails at one
limit. The mixed-rail check times the flat top with the strip's cells at one corner and the
partition's timing view at the other, one pairing a session, and it failed hold both ways:

.. code-block:: text

   mixed rails: strip FF, partition SS, hold into the partition: -7.5 ps
   mixed rails: strip SS, partition FF, hold out_of the partition: -64.4 ps

Cause
-----

Into the partition, the worst paths are the scan inputs (``scan_in[18]`` through its port buffer and one
delay cell to ``u_core/scan_in[15]``). The partition's slow view asks for 144 ps of hold after its clock
pin, while the strip's fast cells deliver the data early. Out of the partition, the fast view gives a
clock-to-output of 172 ps (``u_core/wr_func[2]``), and the data passes one clamp to the boundary flop
(``u_port_regs.wr_func[2]``), whose clock comes 296 ps after the root through the strip's slow tree.
With both rails at one corner these paths have 47 ps (into) and 26 ps (out of) of hold slack at the
fast corner, but the pairings take 20 to 55 ps and 42 to 92 ps of it away, so no margin on the flow's own
corners would have covered them evenly.

Fix
---

A new stage after the ECO (``7_boundary``) times the routed top at the two pairings alone, one corner
each (strip fast with the partition's slow view, strip slow with its fast view), on extracted wires. It
puts a delay cell on each partition input pin, and in front of each strip flop that captures a
partition output, whose path has less than 15 ps of hold slack there, the larger cell the deeper the
miss, and routes the touched nets again, for up to four rounds. The margin adds about 20 ps to the worst
path into the partition and 80 ps to the worst one out of it. The constraints are unchanged.

.. code-block:: text

   boundary round 1: 667 endpoints under 15 ps
   boundary round 2: 386 endpoints under 15 ps
   boundary round 3: 2 endpoints under 15 ps
   boundary round 4: 0 endpoints under 15 ps

The stage added 1,055 delay cells (542 ``HB4xp67``, 10 ``HB3xp67``, 33 ``HB2xp67`` and 470
``HB1xp67``), and the router ended every round with no violation. Note that the stage's own report
gives -8.2 ps out of the partition to ``scan_out[12]``, a path that ends at a port. With both pairings
in one session, the port budgets count from another reference register than in a session of one corner,
and the mixed-rail check, which times one pairing at a time like sign-off, gives that path more than 15 ps.

.. list-table:: Mixed-rail check (hold and setup in ps, worst path)
   :header-rows: 1

   * - Strip, partition
     - Check
     - Before
     - After
   * - FF, SS
     - hold into / out of
     - -7.5 / +144.2
     - +15.0 / +189.9
   * - FF, SS
     - setup into / out of
     - +423.3 / +231.2
     - +408.6 / +231.3
   * - SS, FF
     - hold into / out of
     - +158.8 / -64.4
     - +162.7 / +15.1
   * - SS, FF
     - setup into / out of
     - +277.0 / +488.0
     - +234.7 / +487.9
   * - FF, FF
     - hold into / out of
     - +47.3 / +25.5
     - +49.6 / +68.4
   * - SS, SS
     - setup into / out of
     - +276.9 / +296.1
     - +248.2 / +296.1

.. list-table:: Flow figures of the whole top
   :header-rows: 1

   * - Figure
     - Before (ECO stage)
     - After (final)
   * - Setup WNS, slow corner
     - +219.5 ps
     - +219.5 ps
   * - Hold WNS, fast corner
     - +3.8 ps
     - +4.6 ps
   * - Strip cells (without taps and fill)
     - 7,910
     - 8,965
   * - Strip cell area
     - 1,172 um²
     - 1,258 um²
   * - Router violations
     - 0
     - 0

Sign-off's timing groups on the repaired top (``--only timing``) passed, with the same worst slacks as
before the repair. They time the partition by its views at one corner with the strip, so they do not
see the pairings above.

.. code-block:: text

   PASS  slack        81 of 81 items passed, 55 s
   figures: period_ns=1 setup_slack_ns=0.24 hold_slack_ns=0.003277 timed_endpoints=25739

The strip now holds 8,965 of the 10,000 cells that the specification allows, so a later respin of the
partition that costs more boundary margin will need smaller cells or fewer rounds.
