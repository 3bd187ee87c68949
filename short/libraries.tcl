# Views and constraints of release 1.6, over the shared settings
#
# The derivative's memories take the place of release 1.0's in the LEF and
# Liberty lists. The constraints are release 1.0's at 1.125 GHz, with the
# double derate of typical-only memories on the new ones.

set memory_masters {fakeregfile_64x64 fakeram7_128x64}
set memory_lefs [lmap name $memory_masters { string cat $platform/lef/$name.lef }]
set libs [lsearch -all -inline -not -glob $libs *fake*]
foreach name $memory_masters {
  lappend libs $platform/lib/NLDM/$name.lib
}
set fast_libs [lmap lib $libs { string map {_SS_ _FF_} $lib }]
set func_sdc short/constraints/func.sdc
set shift_sdc short/constraints/shift.sdc

# Release 1.6.1's history takes the core reset at the falling clk edge as
# well (rst_late); that flop has no scan twin and stays out of the chains
# with the synchronizers
set unscanned_flops {u_history.rst_late*}
