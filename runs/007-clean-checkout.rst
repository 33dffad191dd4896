007: the channel flow from a clean checkout
===========================================

``make ci-flow THREADS=4`` in a fresh clone of commit e7e5914, with an
empty build folder, ran synthesis, floorplan, placement with its checks in
both modes, the picture and the equivalence check in about a minute, and
gave the same figures as run 004, byte for byte in the reports:
worst setup slack +0.108 ns, hold -0.008 ns, 23,540 cells, 59.2%
utilization, 0.4% SLVT, and the placed netlist proved equal to the RTL.

A second ``make ci-flow`` in the working copy after ``touch`` on the SDC
and the channel's top RTL redid nothing, because every stage is keyed on
the content of its inputs.
