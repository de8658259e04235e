# 87.5 MHz revision
# the setup uncertainty stays at 0.357 ns, 3% of the base period, because the specification's figure is a floor
set core_period 11.428
source [file join [file dirname [info script]] vdv_func.sdc]
