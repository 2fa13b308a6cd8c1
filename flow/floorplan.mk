# Outline targets, read by the Makefile, core_size.py and check_floorplan.py

# Start utilization: standard cells after scan replacement plus macros, over the core area
FLOORPLAN_UTILIZATION = 0.56
FLOORPLAN_ASPECT_RATIO = 1.4
FLOORPLAN_MAX_ASPECT_RATIO = 1.5
# Die edge to core edge, um
FLOORPLAN_CORE_MARGIN = 2.16
# Core width and height in um, frozen with the RTL at e627183 (the plan, RTL freeze)
FLOORPLAN_FROZEN_CORE = 252.72 180.63

# Flops that stay out of scan: both stages of every reset synchronizer and the first stage of every other one
SCAN_SKIP_INSTANCES = *reset*sync.* *_sync.stage0_q*
