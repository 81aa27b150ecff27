# SUPPLY PINS OF NEW CELLS
# Port, repair and tie cells added since the floorplan have no supply nets until they are connected here.
global_connect
