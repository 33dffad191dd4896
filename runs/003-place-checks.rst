003: placement checks on bad inputs
===================================

Each check of the place stage was run once on an input made to fail it,
from the floorplan of run 002. None of these inputs is kept.

===================================== ===================================================================
Bad input                             Result
===================================== ===================================================================
``idle`` left without output delay    ``CHECK FAIL unconstrained_endpoints 1 endpoints``, stage exits 1
``set_input_delay`` on a port that    ``CHECK FAIL constraint matches nothing: get_ports tr_rsp_nothing``,
does not exist                        stage exits 1 while reading the SDC
queue SRAM turned R90 and moved       ``CHECK FAIL macros_legal u_queue.u_sram.u_mem outside the die,
outside the die, east staging SRAM    u_queue.u_sram.u_mem turned R90, u_staging.u_sram_high.u_mem
moved onto the west one               overlaps u_staging.u_sram_low.u_mem``, stage exits 1
one cell's VDD pin disconnected       ``CHECK FAIL supply_pins_connected 1 unconnected: _23612_/VDD``,
                                      exits 1
===================================== ===================================================================

The macro check first ran after detailed placement, which stopped on the
overlapping macros (DPL-0033) before the check could report. It now runs
right after the floorplan is read and stops the stage at once.

Not checked on a bad input: a grid that is whole but has no pins, which
the floorplan stage's own check on the number of supply pins covers.
