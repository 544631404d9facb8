5cbae51
