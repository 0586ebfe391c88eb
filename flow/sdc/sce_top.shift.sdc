# Top, scan shift mode
set mode shift
set period 10000
source flow/sdc/sce_top.sdc
