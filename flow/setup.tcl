# Kit views for the slow corner, the synthesis Vt flavours and the way macros
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_folder $platform/lib/NLDM
set vt_tags {L R SL}

set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeram_256x64.lef

foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_folder/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_folder/fakeram7_256x34.lib
read_liberty $lib_folder/fakeram_256x64.lib

# Grade fragment: derates, transition limits and clock layers of the long-life grade
source $::env(GRADE)
