# Layout picture of im2c

read_db $::env(INPUT_DB)

# Draw the routed layout without the supply grid and the fill cells
file delete -force $::env(IMAGE)
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
puts "Wrote $::env(IMAGE)"
