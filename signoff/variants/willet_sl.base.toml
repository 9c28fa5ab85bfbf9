# willet_sl sign-off, base revision
# The base revision is the frozen layout that the second stepping starts from, so it freezes
# nothing of its own.
