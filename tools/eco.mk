# Tools of the metal-only ECO, kept apart from flow.mk so that the flow's stages keep their keys

# The router's own option that cures antennas with metal bridges alone, since a diode or a
# repeater would be a new cell.
METAL_ECO_ROUTE_ARGS = -bridge_antennas
