# Sign-off corners

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Cell views from the flow's platform folder, the ones that sign-off times with
set cell_views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set_thread_count $::env(THREADS)

# Load the slow, typical and fast views of cells and SRAMs
# Electrical limits bind at the typical corner too, and hold was missed there after routing.
define_corners slow typical fast
foreach {corner cells sram} {
  slow slow_1p08V_125C slow_1p08V_125C
  typical typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $cell_views/sg13g2_stdcell_$cells.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram.lib
  }
}
