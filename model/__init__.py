"""Tilefish-CGH reference model"""
