# A routed block with scan flops for the ECO round's access-point check (make eco-access)
export PLATFORM         = asap7
export DESIGN_NAME      = scan_pipe
export DESIGN_NICKNAME  = scan_pipe
export VERILOG_FILES    = $(dir $(DESIGN_CONFIG))scan_pipe.v
export SDC_FILE         = $(dir $(DESIGN_CONFIG))constraint.sdc
export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN      = 1
export PLACE_DENSITY    = 0.50
export SKIP_LAST_GASP  ?= 1
