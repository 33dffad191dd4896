049: a core clock trunk drawn from the floorplan
================================================

The plan for release 1.1 replaces the top's single tree with a trunk
drawn from the floorplan: a binary tree in one dimension along the south
channel, from the root buffer beside the core clock mux (x = 542 um) to
eight taps at the x of the channels' ``clk`` pins, each path 472 um long.
Each tap drives its channel's pin and the top's sinks of its column, and
the tree builder builds only below the taps, with the trunk's cells fixed
and kept as drawn. The aims were the channels' pins within 350 ps at SS,
the two levels' mean arrivals within 10 ps and the top's spread within
40 ps. Each variant was judged at the tree stage on estimated wires and
then at global route, on the run 047 placement, against the stock tree
of run 046 on the same placement.

================================== ============== ============== ==============
Figure at SS (func)                Stock tree     Trunk, first   Trunk,
                                   (run 046 flow)                 repeated
================================== ============== ============== ==============
Taps, tree stage                   -              343 to 347 ps  -
Channel pins, tree stage           about 302 ps   346 to 351 ps  -
                                                  (379 at ch 1)
Top's flops, tree stage            501 to 513 ps  509 to 536 ps  541 to 564 ps
Top spread, tree stage (SS / FF)   11.8 / 17.4 ps 26.8 / 27.4 ps 23.5 / 23.8 ps
Taps, global route                 -              401 to 419 ps  419 to 430 ps
Channel pins, global route         370 to 389 ps  405 to 443 ps  421 to 471 ps
Top's flops, global route          529 to 575 ps  559 to 702 ps  606 to 732 ps
Worst setup after the global-route 44.0 ps        11.7 ps        -42.3 ps
repair
================================== ============== ============== ==============

On estimated wires the drawn trunk did what it was meant to: the taps
arrived within 4.6 ps of each other, every column's mean lay within 8 ps
of the others, and the columns' means lay within 8 ps of the channels'
flops (pin plus the view's mean insertion). The tree builder kept channel
1's pin behind a buffer of its own, 28 ps later, to balance it against
the column's gated event-queue entries. Hanging that pin on its tap
directly made the column's flops 9 ps later and the spread 35 ps.

Global routing undid it. In the first variant the columns of the two AXI
ports (2 and 6) came out 60 to 80 ps later than the rest: their first
tree nets are not leaf nets, so they keep to the clock layers, M6 and
M7, and in the south channel beside the read-data buses they found no M6
track and ran round. The router's estimate flagged one of them at a slew
of 333 ps (``clknet_0_clk_tap_2``, *Log excerpts*, 049). The second variant let the trees
below the taps use M4 to M7 and held the trunk to M6 and M7; then the
trunk's root edge, 540 um with one driver, reached a slew of 412 ps. The
third variant repeated every trunk edge at 67 um or less. Each stage
then took 40 to 50 ps on the global routes, against about 25 ps
estimated, so the taps came no earlier, and the port columns (now 5 and
6) again came out 60 to 75 ps late.

The stock tree, built on the estimated wires and evened out on the
global routes, stayed at 46 ps of spread at global route and met the
share after routing (23.7 ps, run 046), with the channels' pins at 370 to
389 ps. No variant of the trunk reached the channels' pins within 350 ps
on the global routes, since the root stage alone takes about 100 ps and
the wire to the far channel costs 0.6 to 0.7 ps/um there. The release
therefore keeps the stock tree, and the trunk stays open in
``signoff/pending`` (``top-clock-trunk``) with these figures.

The variants' script is not in the flow. It inserted the trunk with
``insert_buffer`` at computed locations, fixed and legalized each cell
on its row, marked the trunk's cells and nets so that the tree builder
would not change them, and built the trees below the taps in one call of
the tree builder. Two exploratory builds on the way were dropped at the
tree stage: with the trunk unfixed, the tree builder moved and copied
its cells (root buffer at x = 452 um), and with the channels' pins taken
out of the columns' trees the columns spread over 47 ps, because nothing
in the trees then referred to the channels' insertion.
