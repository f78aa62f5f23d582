# ==============================================================================
# formal_fill_slot.sed : completing line reported in the wrong slot
# ==============================================================================
s/assign line_complete_slot = current_slot;/assign line_complete_slot = current_slot ^ SLOT_BITS'(1);/
