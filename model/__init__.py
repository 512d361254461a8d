"""Cluj-CORR reference model."""
