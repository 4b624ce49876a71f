# Metal fill and the final database

source flow/common.tcl

open_stage taps

# Fill every metal to the kit's density rules
density_fill -rules $platform/fill.json

save_stage finish
file copy -force $build/finish.def $build/$top.def
