foreach stage {common synth scan floorplan pdn place checks} {
  source flow/settings/$stage.tcl
}
