# Release 1.1, applied in this order
l5_good_slot.patch
id_revision.patch
c10_clear_view.patch
tb_release_1_1.patch
