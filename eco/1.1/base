1.0
