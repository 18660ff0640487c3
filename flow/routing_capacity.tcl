# Global-route capacity
# Metal2 carries most pin access and the SRAM pins, so global routing leaves it more room than the upper layers.
# Macro placement sizes the SRAM cell channels from the same figures.
set ::layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
