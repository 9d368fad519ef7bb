APB accesses after both resets
==============================

On release 1.2.1 the first APB accesses after a power-up in which ``rst_n`` rose before ``presetn`` ended with ``apb_pslverr`` high and data 0.
With both resets low, ``rst_n`` released 300 ps after a ``clk`` edge and ``presetn`` 15 ``pclk`` cycles later, two ID reads started at once after ``presetn`` ended in error after 5 and 3 cycles.
It happened at every spacing of four cycles or more between the releases, and with ``pclk`` stopped while ``presetn`` was low.

Cause
-----

The bridge took the core's crossing request for a core in reset (``core_down`` set from the synchronized request).
The core raises that request in its reset and drops it only once the APB half acknowledges, which that half can do only after ``presetn`` rises.
So whenever the core left reset while ``presetn`` was low, the bridge found the request still up after ``presetn`` and ended every access with an error until its crossing was back.

Fix
---

The core now sends a flag of its own, ``u_regs.resetting``, through the bridge's three-stage synchronizer, and the bridge sends ``u_apb_bridge.running`` back the same way.
The flag is high in the core's reset, stays up for at least sixteen ``clk`` edges after it, and then falls once the core's crossing handshake is done or as soon as the APB half is not running.
The bridge ends accesses with an error while it sees the flag, from the fourth edge after its own reset on, and until its crossing is back.
An access also records in a flop of its own (no reset, cleared by ``apb_psel`` low or the end of the access) whether the flag was seen during any of its edges, so that an access that starts while the core is in reset ends with an error even when it starts in the edges in which the bridge is still leaving its own reset.

The first form of the fix, the flag alone, was found wanting by two probes in simulation, and each finding gave one of the later parts:

.. list-table::
   :header-rows: 1

   * - form
     - probe
     - result
   * - flag read from the first edge after the bridge's reset
     - 20,000 random trials of both resets (widths 1 to 100 ns and 1 to 30 ns, any offset), an access ten cycles after ``rst_n`` and one after ``presetn``
     - 82 errors, all after a ``presetn`` pulse that falls within three cycles after ``rst_n`` rises: the synchronizer still held the flag from before the pulse
   * - flag read from the fourth edge
     - the bench's reset order test
     - 3 reads that started with ``rst_n`` low, one to three cycles after ``presetn`` rose, carried out normally: the core dropped the flag while the bridge was still leaving its reset
   * - with the per-access flop and the sixteen-edge hold, flag dropped only at the edge that sees the answer
     - 20,000 random trials
     - errors after ``presetn`` pulses inside a core reset: the hold outlasted that edge and left the flag up
   * - final
     - 20,000 random trials; the bench's reset order test
     - 0 errors; the test passes

Test
----

``test_reset_orders`` opens the ``apb_reset`` run (``+test=reset_orders`` alone).
It runs the power-up order above, the same with ``pclk`` stopped while ``presetn`` is low and restarted with its release (at three phases), and the two releases at every spacing from 0 to 30 ``pclk`` cycles in both orders and together.
ID reads and SCRATCH writes with their read-backs are placed so that the rules of the Interface, section Resets, decide them: an access that starts while the core is in reset must end with an error, data 0 and no effect, and one that starts at least one cycle after ``presetn`` and ten after ``rst_n`` must be carried out.
Every access is held to the length bound of the Interface, section APB registers.
On release 1.2.1's RTL the power-up order fails as reported; on the new RTL every scenario passes::

  NOTE rst_n released first, spacings of 0 to 30 pclk cycles: 0 accesses started with rst_n low, 11 in the open window (4 ended in error), 124 past both limits; longest access 15 pclk cycles as the first after presetn, 10 otherwise
  NOTE presetn released first, spacings of 0 to 30 pclk cycles: 123 accesses started with rst_n low, 70 in the open window (58 ended in error), 124 past both limits; longest access 5 pclk cycles as the first after presetn, 10 otherwise

The length bound was first written as eight cycles for every access but the first after ``presetn``.
Where the first access after ``presetn`` ends in error because the core was in reset, the next one waits for the crossing and took 9 to 10 cycles, so the bound is twenty-eight cycles for an access that starts within twenty cycles after ``presetn`` rises, while the crossing may still be leaving reset.
Holding the core as down after a refused access instead kept accesses short but refused accesses ten cycles after ``rst_n``, and was not kept.

``make lockstep`` compares every run with release 1.2.1 (77dd165 with its STATUS patch) and leaves this test out (``+skip_reset_orders``), where the responses differ by design: 12 runs, 0 differences.

Not checked
-----------

- A core reset shorter than a ``pclk`` period relies on the sixteen-edge hold of the flag to be sampled by the bridge, and no test gives one inside the three edges in which the bridge leaves its reset.
- The test starts its accesses at a few fixed phases of ``pclk`` to ``clk``, and the random probe is a scratch bench outside the repository.
