# Small picture of the final layout for the README, with signal wires and without the grid
# Run in openroad with DEF, TECH_DIR, PLATFORM_DIR and PICTURE set.

read_lef $::env(TECH_DIR)/asap7_tech_7m.lef
foreach vt {L SL R} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

save_image -width 520 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
