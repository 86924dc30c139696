# A slice abstract with a ninth dump_channel bit that the 1.0 top leaves unclamped
/^  PIN dump_channel\[0\]$/i\
  PIN dump_channel[8]\
    DIRECTION OUTPUT ;\
  END dump_channel[8]
