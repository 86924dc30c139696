Pictures
========

Every picture here is generated and committed with its generator.

.. list-table::
   :header-rows: 1

   * - File
     - Made by
   * - ``radiometer_backend.png``
     - ``make picture LEVEL=radiometer_backend DIR=build/radiometer_backend_eco`` on release 1.1's final layout (``flow/common/picture.tcl``)
   * - ``radiometer_slice.png``
     - ``make picture LEVEL=radiometer_slice`` on the final layout (``flow/common/picture.tcl``)
   * - ``radiometer_backend_125.png``, ``radiometer_slice_125.png``
     - ``make picture GRADE=125 LEVEL=radiometer_backend`` and ``LEVEL=radiometer_slice`` on the 125 MHz grade's final layouts (``flow/common/picture.tcl``)
   * - ``radiometer_backend_125_spares.png``, ``radiometer_slice_125_spares.png``
     - ``make picture GRADE=125 SPARES=1 LEVEL=radiometer_backend`` and ``LEVEL=radiometer_slice`` on release 1.3's spared layouts (``flow/common/picture.tcl``)
   * - ``radiometer_backend_512.png``, ``radiometer_slice_512.png``
     - ``make picture CHANNELS=512 LEVEL=radiometer_backend`` and ``LEVEL=radiometer_slice`` on release 2.0's slice and on its top with the slice clocks balanced (run records *Outline of the 512-channel derivative* and *Top of release 2.0*)
   * - ``metal_eco_region.png``
     - ``make metal_eco_picture`` on release 1.3's ECO (``scripts/metal_eco_picture.py``): the spare cells that the ECO took (orange), the free spares (blue) and the ECO's wires by layer (Metal2 cyan, Metal3 green, Metal4 magenta, Metal5 yellow) over the kept cells
   * - ``radiometer_slice_512_low_power.png``, ``radiometer_backend_512_low_power.png``
     - ``make picture CHANNELS=512 LOW_POWER=1 LEVEL=...`` on release 2.1's final layouts
   * - ``radiometer_backend_grid.png``
     - ``make picture LEVEL=radiometer_backend`` (``scripts/grid_picture.py``); release 1.1's layout gives the same file
   * - ``eco_region.png``
     - ``make eco_picture`` on release 1.1's final layout (``scripts/eco_picture.py``): the cells that the ECO added, over the 1.0 cells
   * - ``ir_top_VDD.png``, ``ir_top_VDD_SW.png``, ``ir_top_VSS.png``
     - ``make ir_maps`` after the top's sign-off run (``scripts/ir_maps.py``, ``scripts/ir_segments.py``)
   * - ``ir_top_VDD_SW_before.png``, ``ir_top_VSS_before.png``
     - ``scripts/ir_segments.py`` on the IR run of the top recorded at commit ``e89aeff``
