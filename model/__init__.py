# Monoceros-MST reference model package
