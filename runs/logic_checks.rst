Both levels: the logic and gate-simulation groups
=================================================

We ran the sign-off command's size, structure, crossings, equivalence, RTL and gate-simulation checks on
each level's final layout, group by group (``--only``), after the partition was routed.

The partition passed all of them but ``structure``, which found 51 unread inputs: bits 63 to 14 of
``ack_data``, which the interface reserves and ignores, and ``test_mode``, which has no load inside the
partition because its clock gates take their test enable from ``scan_en``. Both are listed under
``[[allow]]`` with those reasons. The RTL check notes that 64 of 41,220 compare points (the CRC's
half-line terms) rest on 20,000 random cycles rather than a proof.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 80 s
   PASS  gatesim      22 of 22 items passed, 380 s
   PASS  rtl          7 of 7 items passed, 411 s
   FAIL  structure    5 of 6 items passed, 38 s
           fail unread_input: 51 unread inputs not listed under [[allow]]

At the top, ``structure`` found ``apb_pready`` tied high (the target inserts no wait states, now listed)
and ``crossings`` found 1,265 crossings with no entry. We listed them by scheme: the power manager's
inputs, the handshake requests and acknowledges, the status levels and the timeouts as synchronizers,
the two resets through their synchronizers, and the held command fields as qualified by the synchronized
request. One kind was left: in every mode the raw resets reached the synchronously reset registers.
Synthesis builds each reset synchronizer's test bypass as a hazard-free multiplexer whose consensus term
joins the raw reset and the synchronizer's output, and a structural search follows that term although it
equals the synchronizer's output with test mode low. Keeping the synchronizer whole in synthesis did not
change the multiplexer, so that kind is listed as ``other`` with its reason, and is not verified by the
command.

.. list-table::
   :header-rows: 1

   * - Check (top)
     - Before
     - After
   * - structure
     - 5 of 6
     - 7 of 7
   * - crossings
     - 4 of 8 (1,265 unlisted)
     - 17 of 17
   * - equiv, rtl, gatesim
     - pass
     - pass
