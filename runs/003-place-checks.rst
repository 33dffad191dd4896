003: placement checks on bad inputs
===================================

Each check of the place stage was run once on an input made to fail it,
from the floorplan of run 002. None of these inputs is kept.

- ``idle`` left without an output delay gave
  ``CHECK FAIL unconstrained_endpoints 1 endpoints``, and the stage exited 1.
- A ``set_input_delay`` on a port that does not exist gave
  ``CHECK FAIL constraint matches nothing: get_ports tr_rsp_nothing``, and
  the stage exited 1 while it read the SDC.
- The queue SRAM turned R90 and moved outside the die, with the east staging
  SRAM moved onto the west one, gave ``CHECK FAIL macros_legal`` with
  ``u_queue.u_sram.u_mem outside the die``, ``u_queue.u_sram.u_mem turned
  R90`` and ``u_staging.u_sram_high.u_mem overlaps u_staging.u_sram_low.u_mem``,
  and the stage exited 1.
- One cell's VDD pin disconnected gave
  ``CHECK FAIL supply_pins_connected 1 unconnected: _23612_/VDD``, and the
  check exited 1.

The macro check first ran after detailed placement, which stopped on the
overlapping macros before the check could report. It now runs
right after the floorplan is read and stops the stage at once.

Not checked on a bad input: a grid that is whole but has no pins, which
the floorplan stage's own check on the number of supply pins covers.
