# harrier_top fixes after repair
