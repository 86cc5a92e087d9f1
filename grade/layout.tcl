# Layout settings of the 1.1 GHz speed grade, read after the block's own
# settings (flow/beaune_ptr/setup.tcl). The floorplan, grid, pins and scan
# settings are the 1.0 GHz grade's; only what the grade's timing calls for
# differs here, each with the report that called for it.
