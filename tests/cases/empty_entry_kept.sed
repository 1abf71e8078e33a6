# Bad design for +test=vector_upset: a cleaning-queue entry with no dirty line is never dropped
s/assign drop_current = work_empty & current_any & ~last_offered;/assign drop_current = 1'b0;/
