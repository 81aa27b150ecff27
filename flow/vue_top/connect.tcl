# Buffers added by repair and by the tree have floating supply pins until the global rules are applied again.
global_connect
