source flow/khdr_part/settings.tcl

define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
  foreach vt {RVT LVT SLVT} {
    dict for {family release} $library_families {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_${release}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
