# Timing corners

# Define the slow and fast corners
# Setup is repaired at the slow corner and hold at both. The register file has a typical view only, so that view
# stands in at both corners, with the 10% derate of the constraints.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $macro_lib

set fast_libs {}
foreach vt {RVT LVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}
lappend fast_libs $lib_dir/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $macro_lib
