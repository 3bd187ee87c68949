# Shared parts of the hand-off views of release 1.6

source flow/settings.tcl
source short/libraries.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set final_db $flow_dir/13_final.odb

# Corners of the views: ss is the flow's slow corner, ff its fast one
set view_corners {ss ff}
proc corner_libs {corner} {
  return [dict get [dict create ss $::libs ff $::fast_libs] $corner]
}

proc spef_file {corner} {
  return $::views_dir/${::design}_$corner.spef
}

# A written view without the tool's banner, so that rebuilding on another
# version of the tool gives the same file
proc drop_banner {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub {\A(/\*|#) generated-by:[^\n]*\n} $text "" text
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}
