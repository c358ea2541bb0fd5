# Picture of the placed design
read_db $::env(FLOW_DIR)/placed.odb

# Draw cells, macros, fences and pins
# At 0.2 um a pixel the viewer still draws each standard cell.
file mkdir doc/images
save_image -resolution 0.2 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Regions} true} \
  doc/images/placed.png
puts "image: wrote doc/images/placed.png"
