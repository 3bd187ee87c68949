# Views and constraints of release 1.4, over the shared settings
#
# The multipliers' operand registers take SLVT scan flops, so the SLVT
# sequential view joins the libraries at both corners. The constraints are
# the release's own, at 1.25 GHz.

set libs [linsert $libs [lsearch $libs *SEQ_LVT_SS*] \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib]
set fast_libs [lmap lib $libs { string map {_SS_ _FF_} $lib }]
set func_sdc speed/constraints/func.sdc
set shift_sdc speed/constraints/shift.sdc
