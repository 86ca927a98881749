# The top's mesh runs on M8 and M9, which the platform's layer table leaves
# without resistance, and the final report's drop analysis stops on a layer
# without it. The values are those of the platform's extraction rules, in the
# units of the platform's own layer settings.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.9e-3
