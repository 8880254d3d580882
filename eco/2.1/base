2.0
