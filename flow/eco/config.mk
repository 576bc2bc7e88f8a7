# dpm_top with its calibration ECO: the release's settings, with results of
# their own
include $(dir $(DESIGN_CONFIG))../dpm_top/config.mk
export FLOW_VARIANT = cal
