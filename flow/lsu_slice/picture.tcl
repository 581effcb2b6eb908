read_db build/lsu_slice/4_place.odb

# PLACED SLICE
# Supply nets, names and blockages are hidden, so that cells and macros stay visible. Below about
# 590 pixels across, the renderer drops the standard cells.
file mkdir runs
save_image -width 590 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  -display_option {Blockages/Placement false} \
  runs/lsu_slice_place.png
