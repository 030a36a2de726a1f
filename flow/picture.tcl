# Picture of a layout, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros show under the supply straps only with these layers off
set hidden {}
foreach layer {M1 M2 M8 M9 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 700 {*}$hidden $::env(PICTURE_FILE)

