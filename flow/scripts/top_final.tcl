# M8 and M9 as the extraction rules give them, since the platform leaves them without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
