014: global route layer adjustments
===================================

With a flat adjustment of 0.25 on M2 to M6, the clocked channel routed
globally with 3 to 4 gcell edges over the adjusted capacity, each by one
track. All of them lie at x = 33.1 um, the east edge of the queue SRAM,
between the core's north edge and the die's, and the tightest area (92%)
was over the SRAM's north-east corner. The nets there come from the 255
pins above the queue SRAM, which can only cross it on M5 and M6. Overall
use was low: 10.6% on M2, 28.8% on M3, 24.0% on M4, 21.7% on M5 and 15.1%
on M6.

Three changes were tried on that database:

======================================= ==================== ===============
Adjustments                             Edges over after     Tightest area
                                        congestion rounds
======================================= ==================== ===============
0.25 on every layer                     9 edges, 9 tracks    92%
M5 0.20 and M6 0.15                     1 edge, 1 track      103%
M5 0.20 and M6 0.05                     1 edge, 1 track      113%
M5 0.20, M6 0.15, margins cut on M2,    25 edges, 43 tracks  107%
M4 and M6
======================================= ==================== ===============

Less held back on M6 than 0.15 only drew more nets into the corner. A
region adjustment on the die margins was meant to give their tracks back,
but the command only takes capacity away, and it cut the margin at the
corner from 34 tracks to 3. The flow keeps 0.20 on M5 and 0.15 on M6.

On the committed flow (port buffers placed, run 013), the route after
repair leaves 3 edges one track over the adjusted capacity, all with free
tracks, at the same place. Detailed routing cleared them: its markers fell
from 2,122 through 465, 111, 28 and 16 to none by the sixth iteration.
Moving pins off the SRAM, which would remove the crowding, would change
the pin plan that the top follows, so it was not done.
