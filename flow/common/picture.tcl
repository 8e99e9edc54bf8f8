# Picture of a placed layout from its DEF
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_def $::env(PICTURE_DEF)

# The viewer keeps its settings between sessions, so every control is set here. A session
# started with -gui fails to write the image (GUI-0078), so the viewer is opened from here.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/li1" visible false
  gui::set_display_controls "Layers/met1" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false
