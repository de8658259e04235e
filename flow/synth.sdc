source $::env(VDV_FUNC_SDC)
