# the kit's libraries and layout views, and the blocks' abstracts, as the project's own scripts read them

# standard cells of a corner in all three threshold flavours; corners names the corners that the
# calling script accepts, with their library tags
proc read_cell_libraries {corner {corners {slow SS fast FF}}} {
  set tag [dict get $corners $corner]
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach library [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $library_dir/asap7sc7p5t_$library
    }
  }
}

# the memories have one typical view, used at every corner
proc read_memory_libraries {} {
  foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
  }
}

# technology, the cells of all three flavours, and the abstracts of macros and blocks
proc read_layout_lefs {block_lefs} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}
