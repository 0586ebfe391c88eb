# Slice, function mode
set mode func
set period 1176
source flow/sdc/sce_slice.sdc
