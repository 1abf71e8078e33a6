# Bad design for +test=core_reset_loss: the init sweep leaves the tag words as they were
s/tag_we <= tag_write | sweep_write;/tag_we <= tag_write;/
