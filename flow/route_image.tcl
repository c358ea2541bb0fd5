# Picture of the routed design
read_db $::env(FLOW_DIR)/final.odb

# Draw cells, macros and signal wires
file mkdir doc/images
save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  doc/images/routed.png
puts "route_image: wrote doc/images/routed.png"
