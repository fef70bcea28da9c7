# Settings of the 1.25 GHz grade
