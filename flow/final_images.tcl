# Pictures of the routed block

set reports $::env(FLOW_REPORTS)
read_db $::env(STAGE_ODB)

# Save the whole block without the supply nets
save_image -resolution 5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png
puts "final_images: wrote $reports/final.png"

# Save the clock nets alone, to show the trunk, the risers and the taps
save_image -resolution 5 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $reports/final_clock.png
puts "final_images: wrote $reports/final_clock.png"
