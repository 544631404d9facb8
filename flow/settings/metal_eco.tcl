# METAL-ONLY ECO ROUTING
# Touched nets stay on M2 to M6, so that V6 and everything above it, M7's kept tracks and the clock trunks
# among them, stay the base's masks
set metal_eco_layers {M2 M6}
