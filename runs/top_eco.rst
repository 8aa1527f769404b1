Top: hold on extracted wires
============================

The routed top met hold on the global routes' estimate (+5.8 ps) and missed it once extracted:

.. code-block:: text

   worst slack max 173.97
   worst slack min -14.24

Twenty endpoints missed, all with almost no logic in front of them. Fourteen are scan inputs that go
from their port buffer straight to the partition's ``scan_in`` pins, where the partition's model asks
for about 100 ps of hold after its clock pin, and one is ``cpl_idle_q``. The extracted clock tree puts
the reference register for the port delays about 15 ps earlier than the estimate did.

``repair_timing`` after extraction times on placement estimates again, which met hold here. The ECO stage therefore times the routed top on extracted wires, puts a delay cell before
each endpoint under 3 ps of hold slack, routes the touched nets again and extracts again, for up to
three rounds.

.. list-table::
   :header-rows: 1

   * - Round
     - Endpoints under 3 ps
     - Router violations
   * - 1
     - 20
     - 0
   * - 2
     - 1
     - 0
   * - 3
     - 0
     - 0

After the ECO the top has +174 ps of setup slack and +3.2 ps of hold slack on the flow's extraction.
Sign-off extracts again and times every mode; its figures are in a later record.
