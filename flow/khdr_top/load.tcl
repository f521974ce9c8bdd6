source flow/khdr_top/settings.tcl

define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    dict for {family release} $library_families {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_${release}.lib*]
    }
  }
  read_liberty -corner $corner $abstract/${block_master}_$corner.lib
}
