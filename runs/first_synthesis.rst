===============
First synthesis
===============

The full RTL was synthesized at VT_CAPACITY 12 (commit 4470648) with
``make synth``. It gave 40,063 cells, 7,451 flip-flops and ten macros, with
2,324,631 um2 of area, of which 1,907,125 um2 are macros. The flip-flop count
is 650 below the plan's 8,100, mostly because the reorder buffers hold 200
flip-flops a port, not the 210 to 220 that the estimate allowed.

Timed with ideal clocks and wires by fan-out, before any repair, the worst
path missed by 2.688 ns:

.. code-block:: text

   Endpoint u_config_bridge.missed_total[28]/D, slack -2.6880
   Startpoint u_config_bridge.missed_total[0]/CLK
   ... 4 full adders, 22 gates of carry and saturation logic ...
   14.9324 arrival, 12.2443 required

The saturating 32-bit missed count added and compared in one cycle. Synthesis
relaxes a whole clock when one path misses it by far, so this path was mended
first. Three more paths came to light once it was gone, each mended in the RTL
in commit 73f57aa:

.. list-table::
   :header-rows: 1

   * - Path
     - Cause
     - Change
   * - missed count
     - 32-bit add and saturate in one cycle
     - two 16-bit halves, the carry one cycle later
   * - read scheduler, grant to leftover count
     - pick, clear and count in one cycle
     - leftovers counted one cycle after the window
   * - page check, entry to inverse table
     - 192-to-1 read and the checks in one cycle
     - read in one cycle, judge in the next
   * - APB inputs to the response registers
     - no register beside the pins
     - APB inputs registered

The second synthesis (commit 73f57aa) gave +0.385 ns on ideal clocks, with
45,795 cells. Paths that the layout estimate then put within 0.1 ns of the
period were pipelined in commit 52e5db1 (address generator, map resolution,
scheduler sets, bridge decode).
