3.0
