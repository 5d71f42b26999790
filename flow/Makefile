# make -C flow LEVEL=cpe_lane place
include flow.mk
