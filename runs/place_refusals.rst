Placement refusals
==================

The placement stage must stop with a non-zero exit on four faults. Each was
provoked once on the TAPS = 80 floorplan, by an input changed in the build
folder only:

.. list-table::
   :header-rows: 1

   * - Fault
     - How it was made
     - Stage output
     - Exit
   * - constraint that matches nothing
     - ``set_false_path -from [get_ports no_such_port]`` added to a copy of
       the functional constraints
     - ``place: FAIL 2 SDC lines match nothing``
     - 1
   * - unconstrained endpoint
     - a draft of the functional constraints that bounded the scan inputs by
       ``set_max_delay`` alone
     - ``Warning: There are 8 unconstrained endpoints.`` (the SCD pin of
       each chain's first flop), then ``place: FAIL unconstrained endpoints``
     - 1
   * - illegal macro placement
     - D1 moved 3 nm east in the floorplan database
     - ``place: FAIL u_laser_delay.u_sram.u_macro is off the manufacturing grid``
     - 1
   * - unconnected supply
     - the met3 bars of the VDD hook-up removed from the floorplan database
     - ``place: FAIL VDD grid: PSM-0069``
     - 1

A supply pin that is merely disconnected is joined again by the stage's own
``global_connect``, which runs before the check, so that fault cannot be
provoked by disconnecting a cell. Overlapping macros and macros outside the
core are checked by the same code but were not provoked.
