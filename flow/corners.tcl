# Corners and parasitics

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Cell views from the flow's platform folder, the ones that sign-off times with; the kit's own copies are a
# later revision whose delays differ slightly
set cell_views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set_thread_count $::env(THREADS)

# Load the slow and fast views of cells and SRAMs
define_corners slow fast
read_liberty -corner slow $cell_views/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_views/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  # The SRAM fast view is characterized at -55 C
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
