foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEFINITION)

# Slices, cells and signal wires, without the supply grid and the fillers
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} $::env(IMAGE)
