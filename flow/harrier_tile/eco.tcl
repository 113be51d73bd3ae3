# harrier_tile fixes after repair
