# Release 1.1: the ECO on the 1.0 layouts
