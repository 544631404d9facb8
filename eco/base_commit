c0aa524
